# after global placement: constraints of every mode, the flow's own timing
# setup, legal macros and connected supplies; any miss stops the flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# flow constraints
source $::env(PROJECT_DIR)/flow/setup_checks.tcl
lappend problems {*}[setup_problems "flow check"]

# each sign-off mode on this netlist
set ::env(CHECK_DB) $::env(OBJECTS_DIR)/flow_checks.odb
write_db $::env(CHECK_DB)
foreach sdc $::env(MODE_SDCS) {
  set ::env(CHECK_SDC) $sdc
  set failed [catch {exec $::env(OPENROAD_EXE) -no_init -exit $::env(PROJECT_DIR)/flow/mode_check.tcl 2>@1} output]
  set reported 0
  foreach line [split $output \n] {
    if {[string match "mode check:*" $line]} {
      puts $line
      incr reported
    }
  }
  if {$failed} {
    lappend problems "[file tail $sdc] fails"
    if {!$reported} {
      puts [join [lrange [split $output \n] end-20 end] \n]
    }
  }
}

# macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "macro $name stands [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net grid: $message"
  }
}

# the grid reaches each macro through vias over it
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
    }
  }
}

if {[llength $problems]} {
  foreach line $problems {
    puts "flow check: $line"
  }
  error "flow checks failed: [llength $problems] problems"
}
puts "flow check: constraints, macros and supplies clean"
