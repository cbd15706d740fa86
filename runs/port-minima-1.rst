Partition input minima at FF
============================

Run ``port-minima-1`` is ``make trial-port-minima`` on a work build of every level with the flow just before commit
4de97a7, whose minimum input delays were still release 1.3's. The script (``flow/trial/port_minima.tcl``) reads the
flat design as the own flat timing check does, with extracted parasitics at FF, in func and in scan shift. For each
partition copy it takes the mean clock arrival over the copy's registers and, for each group of inputs, the earliest
data arrival at the first cells behind the partition pins. All times count from the ``core_clk`` port.

=============  ==========  =====  ==========  ================  ================  ================  ================
Copy           Group       Bits   Mean, func  Earliest, func    From mean, func   Earliest, shift   From mean, shift
=============  ==========  =====  ==========  ================  ================  ================  ================
u_lane_pair0   crossbar    385    142.9       157.5             +14.6             157.5             +19.4
u_lane_pair1   crossbar    385    141.9       154.6             +12.7             154.6             +17.5
u_lane_pair2   crossbar    385    144.3       156.4             +12.0             156.4             +16.9
u_lane_pair3   crossbar    385    144.1       158.9             +14.8             158.9             +19.6
u_lane_pair0   reset       1      142.9       258.8             +115.9            258.8             +120.7
u_lane_pair1   reset       1      141.9       279.7             +137.8            279.7             +142.7
u_lane_pair2   reset       1      144.3       234.7             +90.4             234.7             +95.2
u_lane_pair3   reset       1      144.1       248.9             +104.8            248.9             +109.6
u_lane_pair0   scan        9      142.9       284.9             +142.0            281.3             +143.2
u_lane_pair1   scan        9      141.9       274.0             +132.1            270.3             +133.3
u_lane_pair2   scan        9      144.3       234.4             +90.1             230.8             +91.3
u_lane_pair3   scan        9      144.1       162.4             +18.3             158.8             +19.5
u_flit         controller  450    140.8       149.9             +9.1              146.3             +5.7
u_flit         crossbar    1057   140.8       157.8             +17.0             157.8             +17.2
u_flit         reset       1      140.8       268.9             +128.1            268.9             +128.3
u_flit         scan        17     140.8       217.0             +76.1             213.3             +72.7
=============  ==========  =====  ==========  ================  ================  ================  ================

The slice's crossbar group holds ``xbar_*``, ``seq_*`` and ``lane_base``. The shift figures use the mean of that
mode's session, which differs from func by a few ps because the clock gates' test enables are held open. The
script also prints a PHY group of the slices (-35.2 ps in func, -30.4 ps in shift); its pattern takes the slice's
PHY outputs as well as its inputs, the figure was not traced, and it is not used. The PHY inputs keep their
minima, which count from the slice pin.

Each new minimum is the smallest flat figure of its group over both modes and every copy, less 5 ps, rounded down
to a whole ps (Partition port budgets, Minima at the fast corner): flit controller 0 ps (was -20), crossbar 12 ps
(0), reset 120 ps (0), scan in 67 ps (0); slice reset 85 ps (0), scan in 13 ps (0), lane number 10 ps (0). The
slice's crossbar inputs keep 10 ps, 2 ps under the smallest figure. The figures were not read again on the layout
that the new minima gave; flat hold at FF in both modes is the check that they hold.
