yosys -import

foreach lib $::env(ECO_LIBS) {
  read_liberty -lib $lib
}
read_verilog $::env(ECO_NETLIST)
hierarchy -check -top rxfe
setattr -mod -unset keep_hierarchy *
flatten
write_json $::env(ECO_JSON)
