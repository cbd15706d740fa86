Own checks on the routed design
===============================

Run checks-1 is ``make -k checks`` on the final layouts of every level: route-mll_lane_pair-7, route-mll_flit-6 and
route-mll_top-4, each read from its ``final.v`` and ``final.spef``, at commit b75af15-dirty. The top of
route-mll_top-4 is that of route-mll_top-3 with hold repaired to the scan shift bound (see the top's sign-off run
record). The whole run took five minutes.

=============  =======  ==================================================================================
Check          Result   Figures
=============  =======  ==================================================================================
flat timing    PASS     setup WNS +41.5 ps at SS (func), hold WNS +25.5 ps at SS and +8.0 ps at FF, func
                        and shift, TNS 0 everywhere
clock          FAIL     insertion 254.6 ps (limit 595 ps) and skew 92.2 ps (limit 100 ps) pass, 10 rows of
                        the clock latency budget miss
cells          PASS     SLVT 4.0% of cells, hold buffers 4.56% of cell area over the whole design
scan           PASS     44 chains on 3 levels shift their exact length, the top's 24 partition chains
                        included
xprop          PASS     every control output known 400 ns after reset is released
=============  =======  ==================================================================================

Clock latency
-------------

Every ``core_clk`` sink belongs to a row of the budget, and 10 rows have sinks more than 25 ps from their planned
arrival at SS. Arrivals in ps, from ``build/checks/clock/flat.log``:

=====  ==============================================  ======  =====  =====  ============
Level  Sinks                                           Budget  Min    Max    Outside
=====  ==============================================  ======  =====  =====  ============
top    flit partition clock pin                        150     67.2   67.2   1 of 1
top    crossbar registers                              220     169.2  176.8  1,109 of 1,109
top    sequencer and other ``core_clk`` registers      220     172.0  176.6  959 of 959
slice  deskew regfile clock pins                       210     183.1  187.9  5 of 16
slice  internal registers                              215     197.7  234.7  490 of 5,720
slice  crossbar- and sequencer-facing port registers   230     198.2  205.7  1,376 of 1,464
flit   crossbar- and sequencer-facing port registers   230     184.7  198.2  1,088 of 1,088
flit   replay SRAM clock pins                          230     142.5  144.6  2 of 2
flit   controller-facing port registers                240     189.3  204.2  1,345 of 1,345
flit   internal registers                              240     185.5  208.1  1,040 of 1,040
=====  ==============================================  ======  =====  =====  ============

The slice clock pins (110.7 to 113.2 ps against 120), the slices' PHY output registers and their PHY input
registers keep to the budget. The top's trunk delivers its own registers about 45 ps before the budget, and the
flit partition's pin, tapped from the root, 83 ps before it. The flit partition's sinks therefore all land early.
Setup and hold still pass flat with these arrivals, so the misses are between the layout and the budget's plan,
and either the budget or the top's tree must move. Neither was changed in this run.

Notes
-----

The clock check prints ``NOTE parasitics estimated from placement, not extracted`` although it reads the three
``final.spef`` files. The label comes from ``any_estimate`` in ``mk/checks.mk``, whose ``$(if)`` sees the spaces
that ``$(foreach)`` leaves and so is never empty. The flat timing rule hides the same line.
