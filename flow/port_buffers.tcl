# ------------------------------------------------------------------
# port_buffers.tcl : buffers on the scan ports
# ------------------------------------------------------------------

# The placement repair buffers every port but those held by case analysis
# in the functional SDC, which are the scan ports. Each of them gets a
# buffer here, at its pin, so that no port meets logic directly. The
# clock ports are left to the tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set port_buffer_cell BUFx2_ASAP7_75t_L

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set unbuffered 0
  set clock 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set unbuffered 1
    }
    if { [[$iterm getMTerm] getName] == "CLK" } {
      set clock 1
    }
  }
  if { !$unbuffered || $clock } {
    continue
  }

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax], [$pin_box xMin])) / double($dbu) }]
  set y [expr { max([$core yMin], min([$core yMax], [$pin_box yMin])) / double($dbu) }]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -location [list $x $y] -buffer_name port_buffer_$name -net_name port_net_$name
  utl::info FLW 966 "Port buffer on [$bterm getName]."
  incr added
}
utl::info FLW 965 "Port buffers added: $added."
