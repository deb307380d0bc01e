# report (not a check): where a level's hold buffers stand on its scan chains.
# For every scan register's SI input it walks back through the hold buffers
# (cells named hold*) to the launching register and tells whether launch and
# capture hang on the same clock net (one leaf) or on two, and how many hold
# buffers the link carries. It also counts the pins that the first buffer of
# each hold chain finally feeds, by kind.
# Run inside the flow's environment on a tree or later database, e.g.
#   make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=.../config.mk \
#     WORK_HOME=... run RUN_SCRIPT=$PWD/scripts/hold_buffer_links.tcl ...
# or in openroad after read_db.
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "hold_buffer_links: no design loaded"
}

proc hbl_clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc hbl_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc hbl_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set scan_inputs 0
set unread 0
foreach kind {same other} {
  set links($kind,buffered) 0
  set links($kind,plain) 0
  set links($kind,buffers) 0
}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  incr scan_inputs
  set buffers 0
  set launch [hbl_driver [$si getNet]]
  while {$launch ne "NULL" && [string match hold* [$launch getName]]} {
    incr buffers
    set input [hbl_input $launch]
    if {$input eq "NULL"} {
      set launch "NULL"
      break
    }
    set launch [hbl_driver [$input getNet]]
  }
  if {$launch eq "NULL" || [hbl_clock_net $launch] eq ""} {
    # a scan input fed from a port or through other logic
    incr unread
    continue
  }
  set kind [expr {[hbl_clock_net $launch] eq [hbl_clock_net $inst] ? "same" : "other"}]
  if {$buffers > 0} {
    incr links($kind,buffered)
    incr links($kind,buffers) $buffers
  } else {
    incr links($kind,plain)
  }
}

# first buffer of each hold chain: the pins it finally feeds
proc hbl_sinks {inst depth} {
  set result {}
  set out "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  if {$out eq "NULL" || $depth > 50} {
    return $result
  }
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend result {*}[hbl_sinks $load [expr {$depth + 1}]]
    } else {
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend result "register $pin"
      } elseif {[$load isBlock]} {
        lappend result "macro $pin"
      } else {
        lappend result "logic"
      }
    }
  }
  foreach bterm [$out getBTerms] {
    lappend result "port"
  }
  return $result
}
set hold_cells 0
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_cells
  set input [hbl_input $inst]
  set driver [hbl_driver [$input getNet]]
  if {$driver ne "NULL" && [string match hold* [$driver getName]]} {
    continue
  }
  foreach sink [hbl_sinks $inst 0] {
    regsub {macro .*} $sink {macro} sink
    dict incr sinks $sink
  }
}

puts "hold_buffer_links: $hold_cells hold cells; $scan_inputs scan inputs, $unread fed from a port or logic"
foreach kind {same other} {
  set label [expr {$kind eq "same" ? "launch and capture on one clock net" : "launch and capture on two clock nets"}]
  puts [format "hold_buffer_links: %s: %d links with hold cells (%d cells), %d without" \
    $label $links($kind,buffered) $links($kind,buffers) $links($kind,plain)]
}
foreach key [lsort [dict keys $sinks]] {
  puts [format "hold_buffer_links: hold chains ending on %s: %d" $key [dict get $sinks $key]]
}
