# the patched nets are routed on these layers alone, so that the masks above
# stay those of the base
set metal_signal_layers M2-M3

# M4 is blocked on its free tracks within 3 um of the patched cells: layer,
# stream layer, track offset and pitch (nm, the DEF's M4 tracks) and the gap
# left at each end of a base wire (nm, over the 40 nm end-to-end rule)
set metal_held_layers {M4 40/0 12 48 60}
set metal_hold_margin 3
