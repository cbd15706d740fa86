# Scan shift times every input from its domain's mean clock with a minimum
# of 0, far below the functional minimum of the PHY inputs, so hold repair is
# given that bound as well.
set apb_inputs {}
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[string match apb_* [get_name $port]] || [get_name $port] eq "scan_in\[31\]"} {
    lappend apb_inputs $port
  } else {
    lappend core_inputs $port
  }
}
set_input_delay -min -add_delay 0 {*}[at_mean_arrival core_clk] $core_inputs
set_input_delay -min -add_delay 0 {*}[at_mean_arrival apb_pclk] $apb_inputs
