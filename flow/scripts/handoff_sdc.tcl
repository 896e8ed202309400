set flow_sdc $::env(HANDOFF_SDC)
set out_file $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)
set work_dir [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] handoff_sdc.[pid]]

proc stop {message} {
  puts "handoff-sdc: $message"
  file delete -force $::work_dir
  exit 1
}

foreach file [list $flow_sdc $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    stop "$file is missing or empty"
  }
}
file mkdir $work_dir [file dirname $out_file]

# LIBRARIES
# Every corner goes into the one session, so that each port budget is referred to a
# register that is near the mean arrival at all of them.
# The kit's ICG conditions its CLK to GCLK arc on (ENA) + (!ENA * SE), which the timer
# turns off once scan_en is held at 1 in shift mode. Sign-off reads the kit without that
# condition, and so does this session, from copies.
suppress_message STA 1212
set condition {when : "(ENA) + (!ENA * SE)";}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    set in [open $lib r]
    if { [file extension $lib] eq ".gz" } {
      zlib push gunzip $in
    }
    set text [read $in]
    close $in
    if { [string first $condition $text] >= 0 } {
      set lib $work_dir/[regsub {[.]gz$} [file tail $lib] {}]
      set out [open $lib w]
      puts -nonewline $out [string map [list $condition ""] $text]
      close $out
    }
    read_liberty -corner $corner $lib
  }
}

# LAYOUT
# Without -corner this OpenROAD annotates the first corner alone, and the others then time
# the clock tree with no wires.
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# SDC PARSING
# Splits one complete command into its words, each as {expanded text}.
proc sdc_words {command} {
  set words {}
  set length [string length $command]
  set at 0
  while { $at < $length } {
    while { $at < $length && [string is space [string index $command $at]] } {
      incr at
    }
    if { $at >= $length } {
      break
    }
    set expanded 0
    if { [string range $command $at [expr { $at + 2 }]] eq "\{*\}"
      && ![string is space [string index $command [expr { $at + 3 }]]] } {
      set expanded 1
      incr at 3
    }
    set start $at
    set braces 0
    set brackets 0
    set quoted [expr { [string index $command $at] eq "\"" }]
    if { $quoted } {
      incr at
    }
    while { $at < $length } {
      set char [string index $command $at]
      if { $char eq "\\" } {
        incr at 2
        continue
      }
      if { $braces == 0 && $brackets == 0 } {
        if { $quoted && $char eq "\"" } {
          incr at
          break
        }
        if { !$quoted && [string is space $char] } {
          break
        }
      }
      switch -- $char {
        "\{" { incr braces }
        "\}" { incr braces -1 }
        "\[" { if { $braces == 0 } { incr brackets } }
        "\]" { if { $braces == 0 } { incr brackets -1 } }
      }
      incr at
    }
    if { $braces != 0 || $brackets != 0 } {
      error "unbalanced word in: $command"
    }
    lappend words [list $expanded [string range $command $start [expr { $at - 1 }]]]
  }
  return $words
}

# VALUES
# Objects become queries by name, numbers are written in the session's units.
proc object_text {value} {
  if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $value -> type] } {
    if { [string is double -strict $value] } {
      return [format %.10g $value]
    }
    return [list $value]
  }
  set query [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets} $type]
  set name [sta::get_full_name $value]
  if { [regexp {[{}\\]} $name] } {
    error "$name cannot be written in braces"
  }
  return "\[$query {$name}\]"
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers current_design}
set signoff_procs {}
set notes {}

# Runs a call of the flow SDC and returns its value and the words that stand for it.
proc evaluate_call {call} {
  global signoff_procs
  set value [uplevel #0 $call]
  if { [lindex [lindex [sdc_words $call] 0] 1] in $signoff_procs } {
    note_reference $call $value
  }
  return [list $value [lmap element $value { object_text $element }]]
}

proc is_query {word} {
  expr { [string index $word 0] eq "\[" && [lindex [lindex [sdc_words [string range $word 1 end-1]] 0] 1] in $::queries }
}

# Returns the words that one word of the flow SDC stands for once resolved.
proc resolve_word {word expanded} {
  global text_of
  if { [regexp {^\$(?:\{([^\}]+)\}|((?:::)?\w+(?:::\w+)*))$} $word -> braced bare] } {
    set name [string trimleft "$braced$bare" :]
    if { ![info exists text_of($name)] } {
      error "\$$name is not set by the SDC itself"
    }
    set words $text_of($name)
  } elseif { [is_query $word] } {
    regsub -all {\{[^\{\}]*\}} $word "" bare
    if { [string first "\$" $bare] >= 0 } {
      error "variable inside $word"
    }
    return [list $word]
  } elseif { [string index $word 0] eq "\[" && [string index $word end] eq "\]" } {
    set words [lindex [evaluate_call [string range $word 1 end-1]] 1]
  } elseif { [string index $word 0] eq "\{" || ![regexp {[$\[\\"]} $word] } {
    return [list $word]
  } else {
    error "cannot resolve $word"
  }
  if { !$expanded && [llength $words] > 1 } {
    error "$word stands for several words and is not expanded"
  }
  return $words
}

# The comment that goes above a resolved budget reference.
proc note_reference {call value} {
  global notes corners
  set at [lsearch -exact $value -reference_pin]
  if { $at < 0 } {
    error "$call gave no reference pin, so the clock has no built tree here"
  }
  set pin [lindex $value [expr { $at + 1 }]]
  set clock [lindex $value [expr { [lsearch -exact $value -clock] + 1 }]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set means {}
  set spread 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set own [sta::time_sta_ui [dict get $arrival $clock $corner]]
    lappend means "$corner [format %.1f $mean]"
    set spread [expr { max($spread, abs($own - $mean)) }]
  }
  lappend notes "The $clock budgets count from [sta::get_full_name $pin], the register nearest the mean\
    arrival of $clock at its registers ([join $means {, }] ps), within [format %.1f $spread] ps of it\
    at each corner. The timer takes that pin's arrival at the corner it times, so this file holds\
    for every corner."
}

proc wrap_comment {text} {
  set lines {}
  set line "#"
  foreach word [split [regsub -all {\s+} $text " "] " "] {
    if { [string length "$line $word"] > 92 && $line ne "#" } {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines "\n"]
}

# SDC REWRITE
# Each command of the flow SDC runs in this session in turn, as in sign-off. Variables are
# replaced by what they hold and calls of the sign-off procs by their result. An if keeps only the branch
# that sign-off takes.
proc rewrite {text} {
  global signoff_procs text_of notes
  set lines {}
  set command ""
  foreach line [split $text "\n"] {
    if { $command eq "" } {
      set trimmed [string trim $line]
      if { $trimmed eq "" || [string index $trimmed 0] eq "#" } {
        lappend lines $trimmed
        continue
      }
    }
    append command $line "\n"
    if { ![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\\n$} $command] } {
      continue
    }
    set command [string trim [regsub -all {\\\n\s*} $command " "]]
    set words [sdc_words $command]
    set name [lindex [lindex $words 0] 1]
    switch -- $name {
      source {
        set before [info procs ::*]
        uplevel #0 $command
        foreach proc [info procs ::*] {
          if { $proc ni $before } {
            lappend signoff_procs [string trimleft $proc :]
          }
        }
      }
      set {
        if { [llength $words] != 3 } {
          error "unsupported: $command"
        }
        set variable [string trimleft [lindex [lindex $words 1] 1] :]
        set value [lindex [lindex $words 2] 1]
        if { [string index $value 0] eq "\[" && ![is_query $value] } {
          lassign [evaluate_call [string range $value 1 end-1]] result text_of($variable)
          uplevel #0 [list set $variable $result]
        } else {
          uplevel #0 $command
          set text_of($variable) [resolve_word $value 1]
        }
      }
      if {
        set branches [lrange [lmap word $words { lindex $word 1 }] 1 end]
        set taken ""
        while { [llength $branches] } {
          set branches [lassign $branches condition body]
          if { $body eq "then" } {
            set branches [lassign $branches body]
          }
          if { [string index $condition 0] ne "\{" || [string index $body 0] ne "\{" } {
            error "unsupported: $command"
          }
          if { [uplevel #0 [list expr [string range $condition 1 end-1]]] } {
            set taken $body
            break
          }
          set branches [lassign $branches keyword]
          if { $keyword eq "else" } {
            set taken [lindex $branches 0]
            break
          }
          if { $keyword ni {elseif ""} } {
            error "unsupported: $command"
          }
        }
        if { $taken ne "" } {
          lappend lines {*}[rewrite [string trim [string range $taken 1 end-1]]]
        }
      }
      default {
        if { $name in {proc foreach for while eval uplevel namespace} } {
          error "unsupported: $command"
        }
        set resolved [join [concat {*}[lmap word $words { resolve_word [lindex $word 1] [lindex $word 0] }]] " "]
        uplevel #0 $resolved
        foreach note $notes {
          lappend lines [wrap_comment $note]
        }
        set notes {}
        lappend lines $resolved
      }
    }
    set command ""
  }
  if { $command ne "" } {
    error "incomplete command at the end: $command"
  }
  return $lines
}

# The hand-off is sign-off's mode, so the place and route flow's release of scan_en stays out.
unset -nocomplain ::env(RXFE_SCAN_FREE)
set ::clock_tree_built 1

set in [open $flow_sdc r]
set flow_text [read $in]
close $in
if { [catch { rewrite $flow_text } lines] } {
  stop "$flow_sdc: $lines"
}
foreach note $notes {
  lappend lines [wrap_comment $note]
}

# Blank lines as in the flow SDC, without runs of them or any at either end.
set text [string trim [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]]
foreach name $signoff_procs {
  if { [regexp "(^|\[\\s\\\[\])${name}(\\s|\\\]|\$)" $text] } {
    stop "$name is still called in the output"
  }
}
set out [open $out_file w]
puts $out "# Written by flow/scripts/handoff_sdc.tcl from $flow_sdc and the routed layout\n"
puts $out $text
close $out
file delete -force $work_dir
puts "handoff-sdc: wrote $out_file"
