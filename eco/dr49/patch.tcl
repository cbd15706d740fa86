# DR-49 on release 1.2's top: a training marker is decided only in a training
# state. The next state of u_sequencer.tx_marker_q was the complement of
# _11575_, an OR3 of the slot, train and flow terms, through the inverter
# _19673_. The inverter now takes
#   _11575_ | (state[0] == state[1]) & (state[1] == state[2])
# which is 1 in IDLE (000) and FAILED (111). The state register has only
# inverted outputs, and the compares take them as they are. The four gates
# stand in one column of spare group 11, beside the OR3, the inverter and the
# state register.
#
# The taps are chosen so that no net with wires above M3 is rerouted: state[1]
# is taken from its buffered copy net16994, since _00646_ runs on M4 and M5,
# and the inverter's output net _11576_ keeps its route to the register.
# Inputs that the function leaves unused stay on the group's tie.

# nets of the base that the patch reads
patch_expect_driver _00645_ {u_sequencer.state\[0\]$_SDFF_PP0_} QN
patch_expect_driver _00646_ {u_sequencer.state\[1\]$_SDFF_PP0_} QN
patch_expect_driver net16994 load_slew17067 Y
patch_expect_load net16994 load_slew17067 _00646_
patch_expect_driver _00647_ {u_sequencer.state\[2\]$_SDFF_PP0_} QN
patch_expect_driver _11575_ _19672_ Y
patch_expect_driver _11576_ _19673_ Y
patch_expect_load _11576_ {u_sequencer.tx_marker_q$_SDFF_PP0_} _11576_

# state[0] == state[1]
patch_connect spare11_xnor2_0 A net16994
patch_connect spare11_xnor2_0 B _00645_
patch_connect spare11_xnor2_0 Y eco_state_01_equal

# state[1] == state[2], with the NAND's B left on the high tie
patch_connect spare11_xor2_0 A net16994
patch_connect spare11_xor2_0 B _00647_
patch_connect spare11_xor2_0 Y eco_state_12_differ
patch_connect spare11_nand2_0 A eco_state_12_differ
patch_connect spare11_nand2_0 Y eco_state_12_equal

# no marker in IDLE or FAILED, with the AO22's B2 left on the high tie
patch_connect spare11_ao22_0 A1 eco_state_01_equal
patch_connect spare11_ao22_0 A2 eco_state_12_equal
patch_connect spare11_ao22_0 B1 _11575_
patch_connect spare11_ao22_0 Y eco_tx_marker_hold
patch_connect _19673_ A eco_tx_marker_hold
