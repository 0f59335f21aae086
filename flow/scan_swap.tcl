# ------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by their scan twins
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# The reset synchronizers stay plain flops. Their first stages take the
# asynchronous reset, which no ASAP7 scan flop has, and the third stage
# must follow them in scan mode, where the reset is bypassed.
set keep_plain {u_core_reset_sync.* u_reg_reset_sync.*}

set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavor] } {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $keep_plain {
    if { [string match $pattern $name] } {
      set plain 1
    }
  }
  if { $plain } {
    incr kept
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $twin == "NULL" } {
    utl::error FLW 921 "No scan twin for $master_name ($name)."
  }

  # Rebuild the instance under its own name with the same D, CLK and QN
  # nets. SE and SI stay open until the chains are stitched.
  set nets [dict create]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

utl::info FLW 922 "Scan swap: $swapped flops replaced, $kept reset synchronizer flops kept plain."
