# DESIGN
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. rxfe layer_rc.tcl]
estimate_parasitics -placement

set out_dir $::env(IR_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(IR_SUPPLY)

# ACTIVITY
# The workload swings every sample position each cycle, so the data inputs and the
# partitions' outputs toggle at half the clock rate, not the default tenth.
set_power_activity -input -activity 0.5
set_power_activity -input_port [get_ports {rst_n presetn test_mode scan_en}] -activity 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if { [llength $outputs] } {
      set_power_activity -pins $outputs -activity 0.5
    }
  }
}
report_power

# LIMIT AND MACRO POWER
# SRAMs take the specification's figure. A hardened block takes its own sign-off run's
# power where one exists, else 1.6 W/mm2 over its outline.
set limits [open $::env(IR_LIMITS_FILE) r]
set limit_pct ""
set macro_mw [dict create]
foreach line [split [read $limits] "\n"] {
  regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
  if { [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master mw] } {
    dict set macro_mw $master $mw
  }
}
close $limits
if { $limit_pct == "" } {
  error "ir: $::env(IR_LIMITS_FILE) gives no ir_drop_pct"
}
set block_power ""
if { [file exists $::env(IR_BLOCK_POWER)] } {
  set report [open $::env(IR_BLOCK_POWER) r]
  regexp {"power_mw":\s*([0-9.eE+-]+)} [read $report] -> block_power
  close $report
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { [dict exists $macro_mw $name] } {
    set mw [dict get $macro_mw $name]
    set origin "the specification"
  } elseif { $block_power != "" } {
    set mw $block_power
    set origin $::env(IR_BLOCK_POWER)
  } else {
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set mw [expr { 1.6e-3 * $area }]
    set origin "1.6 W/mm2 over [format %.0f $area] um2"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { 1e-3 * $mw }]
  puts [format "macro %-28s %-16s %6.2f mW (%s)" [$inst getName] $name $mw $origin]
}

# BUMPS
# Bump centres at (25 + 50 i, 25 + 50 j) um, VDD where i + j is even, each under a 16 um
# pad. The sources are points on the net's M9 straps under the pad, 4 um apart.
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set pad 16.0
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        dict lappend straps $net_name [list [expr { 0.5 * ([$box xMin] + [$box xMax]) / $dbu }] \
          [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
      }
    }
  }
}

set sources [dict create VDD {} VSS {}]
set bumps 0
for { set i 0 } { 25 + 50 * $i + 0.5 * $pad <= $die_width } { incr i } {
  for { set j 0 } { 25 + 50 * $j + 0.5 * $pad <= $die_height } { incr j } {
    set x [expr { 25.0 + 50 * $i }]
    set y [expr { 25.0 + 50 * $j }]
    set net_name [expr { ($i + $j) % 2 ? "VSS" : "VDD" }]
    set found 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x low high
      if { abs($strap_x - $x) > 0.5 * $pad } {
        continue
      }
      foreach dy {-6 -2 2 6} {
        set point_y [expr { $y + $dy }]
        if { $point_y >= $low && $point_y <= $high } {
          dict lappend sources $net_name [list $strap_x $point_y]
          incr found
        }
      }
    }
    if { $found == 0 } {
      error "ir: bump $net_name at ($x, $y) lands on no M9 strap of its net"
    }
    incr bumps
  }
}
puts "ir: $bumps bumps on a [format %.1f $die_width] x [format %.1f $die_height] um die"

# These lines go under [power] in the sign-off configuration.
set toml [open $out_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set vsrc [open $out_dir/$net_name.vsrc w]
  set points {}
  foreach point [dict get $sources $net_name] {
    lassign $point x y
    puts $vsrc [format "%.3f,%.3f,1.0,%s" $x $y [expr { $net_name == "VDD" ? $supply : 0.0 }]]
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $toml
puts "ir: source points in $out_dir/power_sources.toml"

# DROP
set verdict pass
foreach net_name {VDD VSS} {
  set nominal [expr { $net_name == "VDD" ? $supply : 0.0 }]
  set_pdnsim_net_voltage -net $net_name -voltage $nominal
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv
  set csv [open $out_dir/$net_name.voltage.csv r]
  gets $csv
  set drop 0.0
  set where ""
  set nodes 0
  while { [gets $csv line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields end]] } {
      error "ir: unreadable line in $net_name.voltage.csv: $line"
    }
    incr nodes
    set value [expr { abs([lindex $fields end] - $nominal) }]
    if { $value > $drop } {
      set drop $value
      set where [lrange $fields 0 1]
    }
  }
  close $csv
  if { $nodes == 0 } {
    error "ir: the analysis of $net_name gave no voltages"
  }
  set pct [expr { 100.0 * $drop / $supply }]
  set status [expr { $pct <= $limit_pct ? "within" : "over" }]
  if { $status == "over" } {
    set verdict fail
  }
  puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, %s the %.1f%% limit (at %s)" \
    $net_name [expr { 1e3 * $drop }] $pct $supply $status $limit_pct [join $where /]]
}
if { $verdict == "fail" } {
  exit 1
}
