Power and area of release 1.3
=============================

Run ``baseline-1`` measures release 1.3 on the databases of rebuild-1.3-1, whose final files equal signoff-clean-9's
at every level. Power is ``signoff run --only power`` on each level in the worktree of 09cde37, each with its own
folder, the top with its ECO configuration. The top's run counted its partitions at zero, so its figures are its own
cells; with the partitions' runs they add up to signoff-clean-9's 113.43 mW. Cell area, leakage at SS and clock
gating are ``make report-power-area``, and the delay cells by path group ``make report-hold-groups``, each with
``REPORT_DEFS`` naming the rebuild's three final DEFs (the top's is ``mll_top_eco/final.def``).

Power on the workload
---------------------

The workload runs 12,121.5 ns on each level's final netlist. In mW:

===================  =====  =====  ========
Figure               Slice  Flit   Top own
===================  =====  =====  ========
total                19.42  25.06  10.69
internal             13.64  10.56  6.06
switching            1.50   4.22   4.55
leakage              0.28   0.28   0.08
clock                0.90   1.40   1.54
sequential           2.37   4.05   2.95
combinational        1.13   3.96   6.19
macro                15.02  15.65  0
===================  =====  =====  ========

The design is 4 x 19.42 + 25.06 + 10.69 = 113.43 mW. The memories are 75.7 mW of it. Each regfile's view charges
1.345 pJ on every edge of ``wclk`` and ``rclk`` whether enabled or not, 5.38 mW at 1 GHz, and ``macro_mw`` adds
2.0 mW; each replay SRAM takes 2.70 mW from its clock pin and 5.0 mW from ``macro_mw``. In the workload
``seq_use_deskew`` has no transition and is low, so the regfiles' enables are low throughout, while their clock
pins toggle every cycle. The replay SRAMs are enabled 53% of the cycles.

Leakage, area and gating
------------------------

::

    cell area by function, um2 (lane pair per copy, design with every copy)
                              mll_lane_pair x4   mll_flit        mll_top         design
    registers                   2056    761.1    3473  1265.9    2183   795.4   13880  5105.7
    clock gates and tree         114     27.5     115    28.3      91    23.9     662   162.2
    hold repair                  868     54.0    2594   184.9    1610    94.3    7676   495.3
    port buffers                 651     43.8    1962   119.7    2007   223.2    6573   518.1
    spares                       132     20.4     220    34.0     378    54.8    1126   170.4
    logic                       5938    541.4   10248  1079.5   21064  1893.5   55064  5138.5
    standard cells              9759   1448.2   18612  2712.3   27333  3085.2   84981 11590.1
      all HB*                   1426     86.6    4329   285.8    3511   205.1   13544   837.4   (6.0% 10.5% 6.6% 7.2%)
      HB* not named hold*        558     32.6    1768   103.3    1901   110.9    5901   344.4

    leakage at SS 0.63 V 100 C, uW
    LVT                         119.6           221.9           337.3          1037.5
    RVT                           0.0             2.8             0.0             2.8
    SLVT                        112.3            53.8           488.2           991.1
    standard cells              231.9           278.5           825.5          2031.5
    SRAM macros, typical        257.8           257.8             0.0          1289.0

    registers behind a clock gate: slice 896 of 2056 (43.6%), flit 3355 of 3473 (96.6%), top 0 of 2183,
    design 6939 of 13880 (50.0%)

The widest ungated registers: in each slice lane the 64-bit ``aligned_q``, ``lane_q``, ``rx_q``,
``tx_inverted_q``, ``u_delay.rx_data_q`` and ``u_search.match_q``; in the flit partition the 16-bit replay timers;
in the top ``u_xbar_rx.flit_q`` and ``u_xbar_tx.lane_q`` (512 each), ``u_lane_timing.arrival_q`` (112) and
``relative_q`` (64). They load new data on nearly every cycle of the workload, so a clock gate would save little.
Port buffers include the top's 1,040 PHY buffers, BUFx6f SLVT, which are most of the top's SLVT leakage.

Delay cells by path group
-------------------------

=================  ====================  =====  =====  ============
Level              Group                 Cells  um2    hold* / other
=================  ====================  =====  =====  ============
slice              crossbar inputs       177    10.4   0 / 177
slice              PHY inputs            348    22.5   219 / 129
slice              register pairs        268    15.6   267 / 1
slice              other (to regfiles)   527    31.6   322 / 205
flit               controller inputs     1632   115.1  1190 / 442
flit               crossbar inputs       1067   67.7   547 / 520
flit               register pairs        457    26.7   429 / 28
flit               other (port buffers)  1143   75.1   373 / 770
top                crossbar inputs       1103   64.3   0 / 1103
top                PHY inputs            1545   90.5   1545 / 0
top                other                 535    31.2   5 / 530
=================  ====================  =====  =====  ============

Smaller groups (scan hops, reset, other inputs) are left out. The flit partition's ``other`` holds its 660 output
port buffers, which resizing had made ``HB1xp67``. The top's PHY input cells are scan-shift repair: its PHY inputs
have a minimum of 0 in shift, and the data must wait for the slices' PHY input registers.
