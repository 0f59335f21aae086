# ------------------------------------------------------------------
# zones.tcl : floorplan zones, rows and shared queries
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Sizes in um
# ------------------------------------------------------------------

# A layout's settings may replace the outline-dependent values below
# through the environment. Without them the 900 MHz block's are used.
proc layout_setting { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] != "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set ::west_zone_limit     [layout_setting EFU_WEST_ZONE_LIMIT 56.0]
set ::pin_channel         [layout_setting EFU_PIN_CHANNEL 14.0]
set ::macro_keepout        2.0
set ::port_register_reach 15.0
set ::spare_reach         20.0
set ::spare_share_min      0.020
set ::spare_share_max      0.030
set ::spare_share_aim      0.025
set ::utilization_aim     [layout_setting EFU_UTILIZATION_AIM 0.500]
set ::utilization_band     0.020

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

# Tables are numbered by the generate index in efu_tables: 0 to 5 are c0
# to c5, 6 is c6 and 7 and 8 are the constant high and low words. A macro
# that holds several tables takes the number of its first. Each row is
# listed from west to east as {table orientation}, and a gap entry leaves
# a pin channel. R0 has the pins on the west edge, MY on the east edge. A
# row starts at the east edge of the west zone, or ends at the east core
# edge when its alignment is east. The word none leaves an edge without
# macros, since an empty setting falls back to the block's row.
proc row_setting { name default } {
  set row [layout_setting $name $default]
  if { $row == "none" } {
    return {}
  }
  return $row
}

set ::north_row [row_setting EFU_NORTH_ROW {{7 MY} {gap} {8 R0} {0 MY} {gap} {1 R0}}]
set ::south_row [row_setting EFU_SOUTH_ROW {{gap} {6 R0} {2 MY} {gap} {3 R0} {4 MY} {gap} {5 R0}}]
set ::row_align [layout_setting EFU_ROW_ALIGN {north west south west}]

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# Buses are listed by name, from the north end of the west edge and from
# the west end of the north and south edges, most significant bit first.
set ::pin_order [dict create \
  west  {op_valid op_ready op_func op_tag op_data clk rst_n res_valid res_oor res_flags res_tag res_data} \
  north {reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr reg_wdata reg_rdata} \
  south {scan_en scan_mode scan_in scan_out}]

# ------------------------------------------------------------------
# Derived positions
# ------------------------------------------------------------------

proc macro_row_length { row widths } {
  set length 0.0
  foreach entry $row {
    if { [lindex $entry 0] == "gap" } {
      set length [expr { $length + $::pin_channel }]
    } else {
      set length [expr { $length + [dict get $widths [lindex $entry 0]] }]
    }
  }
  return $length
}

# Table number of a macro instance, from the generate index in its name.
proc table_number { name } {
  if { [regexp {g_table\\?\[([0-9]+)\\?\]} $name -> number] } {
    return $number
  }
  return -1
}

# Every block instance, keyed by table number. The macros found must be
# exactly those that the rows list.
proc find_tables { block } {
  set tables [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set table [table_number [$inst getName]]
    if { $table < 0 || [dict exists $tables $table] } {
      utl::error FLW 901 "Macro [$inst getName] has no table number of its own."
    }
    dict set tables $table $inst
  }
  set listed {}
  foreach entry [concat $::north_row $::south_row] {
    if { [lindex $entry 0] != "gap" } {
      lappend listed [lindex $entry 0]
    }
  }
  set found  [lsort -integer [dict keys $tables]]
  set listed [lsort -integer $listed]
  if { $found != $listed } {
    utl::error FLW 902 "Found table macros {$found}, the macro rows list {$listed}."
  }
  return $tables
}

# Every macro of a row lines up with the tallest one on the side away from
# the core edge, so that the read data pins of all stay level. With
# EFU_ROW_LEVEL = edge each macro stands flush with the core edge instead.
set ::row_level [layout_setting EFU_ROW_LEVEL inner]

proc level_height { tallest height } {
  if { $::row_level == "edge" } {
    return $height
  }
  return $tallest
}

# Height in um of the tallest macro of a row
proc row_height { row tables dbu } {
  set height 0.0
  foreach entry $row {
    if { [lindex $entry 0] != "gap" } {
      set master [[dict get $tables [lindex $entry 0]] getMaster]
      set height [expr { max($height, [$master getHeight] / double($dbu)) }]
    }
  }
  return $height
}

proc table_widths { tables dbu } {
  set widths [dict create]
  dict for {table inst} $tables {
    dict set widths $table [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  }
  return $widths
}

# East edge of the west zone in um, on the site grid. The zone keeps its
# planned width unless the longer macro row would then run past the east
# core edge.
proc west_zone_edge { block } {
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set left   [expr { [$core xMin] / double($dbu) }]
  set right  [expr { [$core xMax] / double($dbu) }]
  set widths [table_widths [find_tables $block] $dbu]
  set longest [expr { max([macro_row_length $::north_row $widths], \
                          [macro_row_length $::south_row $widths]) }]
  set width [expr { min($::west_zone_limit, $right - $left - $longest) }]
  return [expr { $left + floor($width / 0.054) * 0.054 }]
}

# West end of a macro row in um, on the site grid.
proc row_start { block side } {
  if { [dict get $::row_align $side] != "east" } {
    return [west_zone_edge $block]
  }
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set left   [expr { [$core xMin] / double($dbu) }]
  set right  [expr { [$core xMax] / double($dbu) }]
  set widths [table_widths [find_tables $block] $dbu]
  set length [macro_row_length [set ::${side}_row] $widths]
  return [expr { $left + floor(($right - $left - $length) / 0.054) * 0.054 }]
}

proc is_register { inst } {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that a net reaches through repeaters alone, towards its loads
# or towards its driver.
proc registers_on { net toward_loads } {
  set found {}
  set frontier [list $net]
  for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { $toward_loads != [$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          lappend found $inst
        } elseif { [is_repeater $inst] } {
          foreach other [$inst getITerms] {
            set onward [expr { $toward_loads ? [$other isOutputSignal] : [$other isInputSignal] }]
            if { $onward && [$other getNet] != "NULL" } {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers behind an input port or ahead of an output port.
proc port_registers { bterm } {
  return [registers_on [$bterm getNet] [expr { [$bterm getIoType] == "INPUT" }]]
}
