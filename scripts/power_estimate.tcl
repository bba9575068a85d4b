# ======================================================================
# power_estimate.tcl    Workload power of a database at any stage
# ======================================================================

# POWER_DB names the database, POWER_ACTIVITY the activity file of a
# sign-off run (its activity/activity.tcl), POWER_SPEF an optional SPEF.
# Without a SPEF the parasitics are estimated from placement. Clock-tree
# cells that the activity file does not name take the activity of the
# clock or gate that drives them.
foreach name {POWER_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name names no file"
    exit 1
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) typ_1p20V_25C
read_sdc [file dirname [file dirname [file normalize [info script]]]]/sdc/beam.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Cells of the clk_core tree that the workload run did not have: each
# takes the activity of the nearest named pin upstream on the tree.
proc pin_key {iterm} {
  return [string map {\\ {} / .} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
}

proc upstream_activity {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    if {[info exists ::so::activity([pin_key $iterm])]} {
      return $::so::activity([pin_key $iterm])
    }
    if {[$iterm isInputSignal]} {
      set driver NULL
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set iterm $driver
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      # A gate clone switches with its original.
      regsub {_clone_[0-9]+$} [$inst getName] {} original
      set key [string map {\\ {} / .} $original].GCLK
      return [expr {[info exists ::so::activity($key)] ? $::so::activity($key) : ""}]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
  return ""
}

set filled 0
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match *u_clock_gate.u_gate* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[info exists ::so::activity([pin_key $iterm])] || $pin ni {A X CLK GCLK}} {
      continue
    }
    set activity [upstream_activity $iterm]
    if {$activity eq ""} {
      incr missing
      continue
    }
    sta::set_power_pin_activity [get_pins $name/$pin] {*}$activity
    incr filled
  }
}
puts "Clock-tree pins given upstream activity: $filled, left to propagation: $missing"

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

report_power -digits 5
