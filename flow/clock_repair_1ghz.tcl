# ------------------------------------------------------------------
# clock_repair_1ghz.tcl : grade's clock structures under trial
# ------------------------------------------------------------------

# Each change below runs after the tree and before the repair, and only
# for the gates that the settings name.
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Gates driving their registers
# ------------------------------------------------------------------

# The operand captures take a 0 ps minimum input delay from the mean
# clock arrival. Below their gate the tree builder put two buffer levels,
# which clocked them about 15 ps after the mean and cost hold buffers on
# every operand bit. The gate can't be clocked earlier, because its
# enable comes from op_valid. Each gate listed here drives its registers
# itself, sized up to do so, so that they are clocked one gate delay
# after it.
foreach gate_name $::env(EFU_DIRECT_GATES) {
  set gate [$block findInst $gate_name]
  if { $gate == "NULL" } {
    utl::error FLW 991 "No clock gate $gate_name."
  }
  set gated_net [[$gate findITerm GCLK] getNet]

  # Buffers and register clock pins below the gate
  set buffers {}
  set sinks {}
  set nets [list $gated_net]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }

  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net != $gated_net } {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated_net
  }
  replace_cell $gate $::env(EFU_DIRECT_GATE_CELL)
  utl::info FLW 992 "$gate_name drives [llength $sinks] clock pins, [llength $buffers] buffers removed."
}

# ------------------------------------------------------------------
# Gate sizes
# ------------------------------------------------------------------

# Each pair names a clock gate and a stronger cell for it, which clocks
# the gate's registers earlier by the difference in the gate's delay.
foreach {gate_name cell_name} $::env(EFU_GATE_CELLS) {
  set gate [$block findInst $gate_name]
  if { $gate == "NULL" } {
    utl::error FLW 995 "No clock gate $gate_name."
  }
  replace_cell $gate $cell_name
  utl::info FLW 996 "$gate_name is now $cell_name."
}

# ------------------------------------------------------------------
# Consecutive stages on one leaf
# ------------------------------------------------------------------

# The tree builder hangs every clock gate on a leaf of its own, and the
# leaves of two consecutive stages part at the root buffer. On their
# transfers only the first 30 ps of clock is common, so at FF the early
# and late derates leave the later stage's clock 20 ps after the
# earlier one's. Each group of gates listed here is moved onto the leaf
# of its first gate, which makes the whole path down to the gates common
# to the group. The gates of a group have the same tree below them.
foreach group $::env(EFU_SHARED_GATE_GROUPS) {
  set first [$block findInst [lindex $group 0]]
  if { $first == "NULL" } {
    utl::error FLW 993 "No clock gate [lindex $group 0]."
  }
  set leaf_net [[$first findITerm CLK] getNet]
  foreach gate_name [lrange $group 1 end] {
    set gate [$block findInst $gate_name]
    if { $gate == "NULL" } {
      utl::error FLW 993 "No clock gate $gate_name."
    }
    set iterm [$gate findITerm CLK]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net

    # A leaf buffer left without a load is removed.
    while { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
      set output [lindex [$old_net getITerms] 0]
      set driver [$output getInst]
      if { ![$output isOutputSignal] || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        break
      }
      set upper [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $upper
    }
  }
  utl::info FLW 994 "[llength $group] clock gates on [$leaf_net getName]."
}

source [file join [file dirname [info script]] clock_repair.tcl]
