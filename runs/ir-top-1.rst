Denser M7 straps at the top
===========================

Run ir-top-1 tried to bring the top's static drop under its 2% share. Signoff-mll_top-2 read 2.12% on VDD at
``u_flit`` and 2.15% on VSS at ``u_lane_pair3`` (15 mV). The partitions draw 102 mW of the 112 mW through their M6
supply pins, and the top's M7 straps reach those pins only every 10.8 um, so the M7 pitch was halved to 5.4 um
over the whole die. The run rebuilt the top from its floorplan in a scratch copy of commit f0d1751, on the routed
partitions of route-mll_lane_pair-7 and route-mll_flit-6. Each attempt stopped at global route, before any
drop could be measured, because the route stage refuses to start detailed routing with an overflowed edge.

==========================================  ==========================================================
Attempt                                     Global route
==========================================  ==========================================================
M7 pitch 5.4 um, offset 2.0 um              1 edge over: vertical, 3 wires for 1 track, on the flit
                                            partition's clock tap under its clock pin (x = 182 um)
M7 pitch 5.4 um, gap centred on that pin    1 edge over: horizontal, 18 wires for 17 tracks, in the
                                            crossbar band at (163, 62) um
==========================================  ==========================================================

The first attempt put a strap pair across the wide-rule clock tap where it rises to the flit partition's pin. With
the pair moved aside, the band lost capacity instead. Every M7 strap that crosses the band stacks vias down to the
M6 straps, and each stack takes M6 horizontal tracks that the 1,024 crossing wires need. The next attempt is M7
density over the partitions only, where their current enters, leaving the band at 10.8 um. That was not run, and
the committed grid keeps the 10.8 um pitch, so the top's drop stays open at 2.12%.
