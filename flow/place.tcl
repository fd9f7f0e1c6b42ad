# PSEQ placement repair and legalization

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}
set flow_dir [file dirname [info script]]

read_db $build_dir/gplace/pseq.odb
source $flow_dir/libraries.tcl
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# Free the scan enable
# The functional constraints hold scan_en low. The flow lets it switch so
# that its net is buffered like any other, and holds it again for the report.
unset_case_analysis [get_ports scan_en]

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup -skip_last_gasp

# Keep the new cells of fenced units in their regions
# Every cell named after a frame unit belongs in the frame region, repair's
# new ones too. A buffer that serves cells of one region alone, directly or
# through other such buffers, joins that region as well, so that it is not
# legalized beside it. Any member still outside its region is then moved
# just inside the edge, where the legalizer finds it a site.
set block [ord::get_db_block]
set frame_group [$block findGroup frame_group]
set unit_groups {}
foreach inst [$frame_group getInsts] {
  dict set unit_groups [lindex [split [$inst getName] /] 0] $frame_group
}
set loose {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {[dict exists $unit_groups $unit]} {
    [dict get $unit_groups $unit] addInst $inst
  } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    lappend loose $inst
  }
}
set joined 1
while {$joined} {
  set joined 0
  set still {}
  foreach inst $loose {
    set groups {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set outside 1
      }
      foreach peer_term [$net getITerms] {
        set peer [$peer_term getInst]
        set group [$peer getGroup]
        if {$peer eq $inst} {
          continue
        } elseif {$group ne "NULL"} {
          dict set groups [$group getName] $group
        } elseif {![regexp {^(BUF|INV|HB)} [[$peer getMaster] getName]]} {
          set outside 1
        }
      }
    }
    if {!$outside && [dict size $groups] == 1} {
      [lindex [dict values $groups] 0] addInst $inst
      set joined 1
    } else {
      lappend still $inst
    }
  }
  set loose $still
}
foreach group [$block getGroups] {
  set region_box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set x [expr {max([$region_box xMin], min([$box xMin], [$region_box xMax] - [$box getDX]))}]
    set y [expr {max([$region_box yMin], min([$box yMin], [$region_box yMax] - [$box getDY]))}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
    }
  }
}

# Legalize
# A failed legalization keeps its database for a look at the cause.
file mkdir $build_dir/place
if {[catch {detailed_placement} message]} {
  write_db $build_dir/place/pseq_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

# Join new cells to the supplies
global_connect

write_db $build_dir/place/pseq.odb
