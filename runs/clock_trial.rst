Trial clock tree for the PHY output path
========================================

Runs clock-trial-1 to -8 built the top's clock trunk and the tree of one slice on the current floorplan, to
confirm the 180 ps that the clock latency budget gives the slice PHY output registers. ``make trial-clock`` runs
them into ``build/trial/clock`` from the top placed by ``make trial-groute`` (the floorplan of
groute-mll_top-4) and the slice's own placement.

Runs 1 to 7 used the netlists at 08d1e2c-dirty, the same as groute-mll_top-2 to -4: the slice placed from
``synth.v`` 4a0b3c08710ddebb (6,328 cells) and the top from 3b332afdc9f312dd. Run 8 repeated run 7 on the
products in ``build/`` at 513ab11-dirty, with ``BYPASS_DEPTH`` at 8 (slice 478fffc6e0660af7, 7,738 cells).

.. image:: clock_trial.png

The picture shows ``u_lane_pair0`` from run 7: the PHY output registers in red along the south edge, the PHY
branch in yellow with a line from each buffer to its loads, and the ordinary tree's buffers in cyan. It is drawn by
``flow/trial/clock_picture.py`` from the slice's DEF.

Tree
----

``core_clk`` runs from its pin on M7 over the flit partition to a root buffer at the top of the band. Two spine
buffers, 4 um above the slices and midway between the clock pins of slices 0 and 1 and of slices 2 and 3, feed the
slice pins. The flit partition's pin and the top's 2,031 registers hang on the root through taps, and the tree
builder gives those registers an ordinary LVT tree. Trunk nets have a rule of twice the width and spacing, and the
top's clocks route on M6 and M7.

The slice is timed alone, as ``u_lane_pair0``: its clock pin takes the trunk's arrival and slew from the top, and
each PHY output the top's side of the path (the port buffer into 5 fF) on top of the 650 ps output delay, which
counts from the top pin. Four roots sit at the slice's clock pin. Two PHY branch roots, one for each lane, each
drive four leaves at the centres of groups of 16 or 17 PHY output registers. One root feeds the ordinary tree, and
one the six clock gates. Without that last root the registers behind the gates came a gate and a subtree later
than the rest (256 to 273 ps against 178 to 187 ps, in a first pass on an estimated trunk of 75 ps), because the
tree builder does not balance them. The branch nets have the wide rule, and the slice's clocks route on M5 and M6.

==============================  =========================  ========================================
Buffer                          Cell                       Place
==============================  =========================  ========================================
``trunk_root``                  ``BUFx16f_ASAP7_75t_SL``   top of the band, under the clock pin
``spine_0``, ``spine_1``        ``BUFx12f_ASAP7_75t_SL``   4 um above the slices, between pin pairs
``phy_branch_root0``, ``1``     ``BUFx16f_ASAP7_75t_SL``   at the slice's clock pin
``phy_branch_leaf0`` to ``7``   ``BUFx12f_ASAP7_75t_SL``   centre of each group of PHY registers
``tree_root``, ``gate_root``    ``BUFx12f_ASAP7_75t_L``    at the slice's clock pin
==============================  =========================  ========================================

Timing is at SS with 5% derates, 30 ps of setup uncertainty, ``BUFx4_ASAP7_75t_L`` driving ``core_clk`` and
parasitics estimated from the global route. The estimate takes the wide rule into account: without it the spine's
input came 14.8 ps later. The top is timed with a view of the slice written after its tree was built, so that the
slice pin shows 11.0 fF and not the 650 fF of the placed view. Nominal figures are without derates.

Results
-------

===============  ============================================  ============  ===============  ==========
Run              Change                                        Slice pin,    PHY registers,   PHY output
                                                               late (ps)     nominal (ps)     slack (ps)
===============  ============================================  ============  ===============  ==========
clock-trial-1    first trunk, layers left to the router        138.8                          -27.5
clock-trial-2    trunk nets kept to M6 and M7                  113.5         181.5 to 185.8   +1.0
                                                                             (derated)
clock-trial-3    ``BUFx24`` root and branch, larger spines     121.9         183.7 to 187.8
clock-trial-4    run 2's cells, PHY lane enables given their   114.4         173.6 to 177.7   +0.3
                 top side
clock-trial-5    wires three times as wide                     116.4         174.3 to 178.5   -0.2
clock-trial-6    one branch root for each lane                 116.7         166.3 to 171.3   +7.4
clock-trial-7    run 6, with the wide rule on every layer      117.0         166.8 to 171.8   +6.2
clock-trial-8    run 7 on the netlists with ``BYPASS_DEPTH``   128.5         180.3 to 185.3   -8.5
                 at 8
===============  ============================================  ============  ===============  ==========

In run 1 the spine nets took M2 and M4, at two to four times M6's resistance, and the slew at the slice pin was
90 ps. Runs 2 to 6 held the trunk's nets to their layers by a setting of the router's own. Run 7 does it with the
clock layer range alone, which the router kept only once the wide rule covered M2 and M3 too: with the rule on M4 to
M7, a wide net found M2 cheaper and the spine went there again. The larger cells of run 3 and the wider wires of
run 5 were slower, since the trunk's stages are held by the load, not by the wire's resistance, and both went back.
In run 2 the lane enables were still timed against the slice's own 815 ps budget, which gave a false -33.1 ps.
Run 6 halves the load of each branch root, from 37.8 to 21.7 fF, and the branch became 9 ps shorter. Run 7 is the
result.

============================================  ==================  =========================
Figure, run clock-trial-7                     Nominal             Late, derated
============================================  ==================  =========================
slice clock pin (``u_lane_pair0``)            111.5 ps            117.0 ps, slew 52.2 ps
PHY output registers (130)                    166.8 to 171.8 ps   175.1 to 180.3 ps
other slice sinks (1,418), regfiles included  215.3 to 241.9 ps   226.0 to 253.9 ps
spread over the slice's sinks                 75.1 ps             78.8 ps
top's own ``core_clk`` registers (2,031)      194.5 to 211.8 ps
slack to ``phy_tx_data``, slice timed alone                       +6.2 ps
slack to ``phy_tx_data``, top with the view                       +6.6 ps
============================================  ==================  =========================

The PHY output registers lie 8.2 to 13.2 ps before the budget's 180 ps, every other sink within 100 ps of them, and
none over 595 ps. The budget's figure is nominal, since it divides the 202 ps left for the clock by the late derate.
Derated, the latest PHY register is at 180.3 ps. The path, from the slice's own session::

       Cap   Slew  Delay   Time   Description
                   117.0  117.0   clock source latency
      11.0   52.2    0.0  117.0 ^ core_clk (in)
      21.8   26.3   29.1  146.1 ^ phy_branch_root0/Y (BUFx16f_ASAP7_75t_SL)
      10.1   16.3   32.2  178.3 ^ phy_branch_leaf0/Y (BUFx12f_ASAP7_75t_SL)
             16.5    1.1  179.4 ^ u_lane_a.tx_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       4.0   53.1   66.7  246.2 ^ u_lane_a.tx_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       0.7   19.0    9.9  256.1 v _06377_/Y (INVx1_ASAP7_75t_SL)
       1.5   10.7   24.3  280.4 v output3/Y (BUFx3_ASAP7_75t_L)
             10.7    0.2  280.6 v phy_tx_data[0] (out)
                 -683.2  286.8   output external delay
                           6.2   slack (MET)

Data part
---------

The data part takes 134.3 ps derated, against the budget's 118 ps: 66.7 ps from the clock to ``QN``, against 48 ps,
and an inverter of 9.9 ps that the budget leaves out, because the kit's scan flop has only ``QN``. The slice port
buffer (24.3 ps) and the top's side (33.2 ps, a ``BUFx2_ASAP7_75t_L`` after repair) match the budget's 22 and
42 ps. Two estimates with the cells swapped in place:

* ``INVx2`` and ``BUFx4f`` in SLVT at the slice gain 3.6 ps (+6.3 to +9.9 ps in ``flow/trial/clock_whatif.tcl``).
  A ``SDFHx3`` flop came out 4 ps slower than ``SDFHx1`` into these loads.
* The top's PHY port buffers as ``BUFx4f_ASAP7_75t_SL`` gain 10.2 ps (+6.6 to +16.8 ps, at the end of
  ``flow/trial/clock_top.tcl``).

In run 6 the slack of one database moved by about 2 ps between global routes. With the layers held by the clock
range in run 7, the database read back and routed again gave +6.3 ps against +6.2 ps.

Wider slices
------------

With ``BYPASS_DEPTH`` at 8 the slice is 83.7 um wide and the die 366.98 um. The root's arms are 6 and 7 um longer,
and the root and spine nets carry 64.4 and 44.6 fF, against 55.4 and 39.3 fF. The slice pin's clock comes 11.5 ps
later (128.5 ps late, 122.4 ps nominal), the PHY output registers at 180.3 to 185.3 ps nominal, up to 5.3 ps past
the budget, and the slack is -8.5 ps (-8.4 ps in the top's view), with -55.0 ps of total negative slack. Every other slice sink lies
within 91.1 ps of them. The top's port buffers in SLVT ``BUFx4f`` bring the slack to +2.0 ps, but not the
insertion under 180 ps.

The trunk is near its floor for this distance. Each stage at SS costs about 30 ps, and the route from the pin to the
farthest PHY register runs about 340 um. Two further places for the root were tried on run 8's netlists, with the layer
setting of runs 2 to 6, and were slower: at the middle of the band, where the port's ``BUFx4`` drives 100 um of M7 (132.1 ps at the pin, against
127.8 ps), and at the pin in the controller strip, where the root drives the whole trunk (129.6 ps). What would
bring the registers back under 180 ps is a shorter trunk, for example slices of a lower aspect ratio than 2, which
narrow the die and shorten every arm but lengthen the branch inside the slice. That was not tried, and the band has
no height to give (99% at its centre in groute-mll_top-5). On the data side, a register that holds the complement
of ``phy_tx_data`` lets ``QN`` drive the port buffer without the inverter, which restores slack but does not move
the insertion.

Not checked
-----------

Nothing was routed in detail or extracted, and the figures rest on estimates from the global route. The regfile
views are typical only. The flit partition's own tree was not built, so its sinks are not in the spread. Hold was
not repaired: the slice shows -53.3 ps at scan inputs and the top about -208 ps, with the flit partition's view
still unclocked. The trunk was built for the trial only and is not part of the flow, and the other three slices
were not timed.
