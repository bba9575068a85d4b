# ======================================================================
# sram_antenna.tcl    SRAM input antenna models for the router
# ======================================================================

# The SRAM LEFs give each input pin the gate area behind it and, as
# ANTENNAMAXAREACAR, the ratio that the SRAM's own Metal2 already puts on
# that gate. The antenna checker ignores the second figure, so a net into
# an SRAM could reach the rule only with the SRAM's metal added (241 on
# A_ADDR[5] of the quadrant 0 ring SRAM in release 1.0). While the router
# runs, each such pin gets a gate area scaled by (200 - ratio) / 200, so
# that the checker holds the net's own metal to what the rule leaves.
# sram_antenna_models kit puts the LEF's figures back before a database is
# written.

set sram_antenna_limit 200.0

proc read_sram_antenna_pins {lef_file} {
  set pins {}
  set channel [open $lef_file]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set gate ""
      set gate_layer ""
      set ratio 0.0
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> gate gate_layer]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio]} {
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
      if {$gate ne ""} {
        lappend pins [list $pin $gate $gate_layer $ratio]
      }
      set pin ""
    }
  }
  close $channel
  return $pins
}

# Reads the LEF of every SRAM master once and sets each input's model.
proc sram_antenna_models {kind} {
  global sram_antenna_limit
  set db   [ord::get_db]
  set tech [$db getTech]
  set changed 0
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    set master [$db findMaster $macro]
    if {$master eq "NULL"} {
      utl::error FLW 41 "SRAM master $macro is not in the database."
    }
    if {![info exists ::sram_antenna_pins($macro)]} {
      set ::sram_antenna_pins($macro) [read_sram_antenna_pins $::env(SRAM_DIR)/lef/$macro.lef]
      if {[llength $::sram_antenna_pins($macro)] == 0} {
        utl::error FLW 42 "No antenna gate area read from the LEF of $macro."
      }
    }
    foreach entry $::sram_antenna_pins($macro) {
      lassign $entry pin gate layer_name ratio
      set mterm [$master findMTerm $pin]
      set layer [$tech findLayer $layer_name]
      if {$mterm eq "NULL" || $layer eq "NULL"} {
        utl::error FLW 43 "$macro/$pin or layer $layer_name not found."
      }
      if {$ratio >= $sram_antenna_limit} {
        utl::error FLW 44 "$macro/$pin is over the antenna rule inside the SRAM."
      }
      set area [expr {$kind eq "kit" ? $gate : $gate * ($sram_antenna_limit - $ratio) / $sram_antenna_limit}]
      set model [$mterm createDefaultAntennaModel]
      $model addGateAreaEntry $area $layer
      if {$ratio > 0} {
        $model addMaxAreaCAREntry $ratio $layer
      }
      incr changed
    }
  }
  puts "SRAM antenna models ($kind): $changed input pins"
}
