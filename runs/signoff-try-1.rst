Sign-off trials on the 3:1 layouts
==================================

Three sign-off runs judged the first layouts of the 3:1 outline before the clean ``make signoff``: a whole run of
the flit partition on its new RTL (so-flit-try), the top's layout and timing groups on route-mll_top-5
(so-top-layout), and the top's drc, placement and electrical groups on the layout that followed the first fixes
(so-top-drc-2). Each found faults that the flow's own reports did not show.

Flit partition: a netlist that differs from synthesis
-----------------------------------------------------

::

    FAIL  equiv   fail registers: 4 of 3473 registers' next states differ from the synthesised netlist:
                  u_rx.r6_syndrome[10], u_rx.r6_syndrome[16], u_rx.r6_syndrome[17], u_rx.r6_syndrome[9]
    ERROR power   the workload test=workload fails on the final netlist: full width transmit flits per
                  1,000 cycles is 448, below 1000

The same check on the netlists of each stage (``-D layout=...``) passed on the placed database and on the tree
stage's database up to the tree itself, and failed once the scan chains had been reordered by clock leaf. The
placement's repair had buffered the last flop of some chains for its functional loads and the scan output
together (``load_slew3426`` to ``3431``), and the reordering rewired that buffer's input to the chain's new last
flop, which moved those loads to another register. The last flop of each chain now stays last. The tree stage then
passes the check (6 of 6), and the clean runs pass equivalence and the workload at every level.

The top: placement check, port buffers and M4 width
---------------------------------------------------

::

    ERROR placement  error legal: check_placement gave no verdict
                     RESULT 1 vector::_M_range_check: __n (which is 448) >= this->size() (which is 409)
    FAIL  electrical fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[5]
    FAIL  drc        fail rule/M4.W.3: 195 of 'M4 vertical width may not be an even integer multiple of
                     its minimum width' at (210.74, 39.11) in mll_top ... stock blocks have none

The placement check stops on a DEF that holds a region. The same DEF with its REGIONS and GROUPS taken out checks
clean, so the top's final database now goes without the sequencer's region, which has served once the cells are
placed.

Setup repair at placement had taken the port buffer of ``apb_paddr[5]`` out. Bare inputs now get a buffer back
after that repair, and in so-top-drc-2 the tree stage's repair had done the same to four more APB address inputs,
so every input's buffer is now held from placement on. Holding the port nets instead cost 66 ps of setup at global
route, since repair could no longer buffer them at all.

The 195 M4.W.3 markers lie at vias of the slice's grid that land on the deskew regfiles' M4 supply bars. The
regfiles have no layout. The slice's own sign-off takes them as their LEF pins, so those vias merge with the bars
and it passes; the top's adds no pins for a memory inside a partition, so each via stands alone on M4, 0.096 um
tall, an even multiple of the minimum width. ``make check-nested-pins`` shows all 195 on regfile pins (and fails
with the slice's memories left out). The vias now keep one cut row and 0.072 um of M4, inside the bar. The flit
partition's SRAM bars are joined by the kit's own vias and gave no marker.

==========================================  =======================  =================================
Item                                        Before                   After
==========================================  =======================  =================================
flit partition equivalence                  4 registers differ       6 of 6 (clean runs)
top placement check                         no verdict               see the clean run
top inputs without a port buffer            1, then 4                0 in the final netlist
top M4.W.3 markers (same drc windows)       195                      0, drc passes (so-top-drc-2)
top placement check (so-top-drc-2)          no verdict               4 of 4 pass
==========================================  =======================  =================================

Two clean runs were stopped in the top's sign-off to take these fixes: signoff-clean-1 at commit 2d45dca and
signoff-clean-2 at 0533b71. The second found the four inputs that had got their buffer back driven twice in the
structure check: the port had moved to a new net while the old net kept the
port's name, and a netlist joins a port to the net of its name. The port's new net now takes the name, and the
structure check passes. The slice and the flit partition gave SIGNOFF PASS in both runs.

The flit run's own drc, lvs and mutants were not read, since its netlist was wrong. The top's drc took 69 minutes
on 141 of its 704 windows.
