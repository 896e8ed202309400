# TEST MODE NET
# pre_resize.tcl lifted the case analysis on test_mode for repair_design; it holds again
# from here on. The net's buffers are counted, and none is an error.
set_case_analysis 0 [get_ports test_mode]
set test_net [get_nets test_mode]
set test_loads [get_pins -of_objects $test_net -filter "direction == input"]
set test_buffers 0
foreach pin $test_loads {
  if { [string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
    incr test_buffers
  }
}
puts "resize: test_mode drives [llength $test_loads] pins, $test_buffers of them buffers"
if { $test_buffers == 0 } {
  error "resize: repair_design left the test_mode net unbuffered"
}
