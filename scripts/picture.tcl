# ------------------------------------------------------------------
# picture.tcl : small PNG of a layout, coloured by unit
# ------------------------------------------------------------------

# Usage: QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl
# PICTURE_DEF and PICTURE_PNG name another layout or picture, and
# PICTURE_WIDTH its width in pixels. The README pictures are made with
# PICTURE_DEF=build/final/efu.def PICTURE_PNG=doc/layout_routed.png,
# PICTURE_DEF=build/1ghz/final/efu.def PICTURE_PNG=doc/layout_routed_1ghz.png,
# PICTURE_DEF=build/compact/final/efu.def PICTURE_PNG=doc/layout_routed_compact.png and,
# with the derivative's MACRO_NAMES, PICTURE_DEF=build/wide/final/efu.def
# PICTURE_PNG=doc/layout_routed_wide.png.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set def_file $root/build/flow/results/asap7/efu/base/3_place.def
set png_file $root/build/flow/efu_place.png
if { [info exists ::env(PICTURE_DEF)] } {
  set def_file [file normalize $::env(PICTURE_DEF)]
}
if { [info exists ::env(PICTURE_PNG)] } {
  set png_file [file normalize $::env(PICTURE_PNG)]
}
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800 }]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [expr { [info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : {fakeram_256x64 fakeram7_256x32} }] {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# The viewer has eight fixed highlight colours, chosen by group number.
# Repair and clock buffers and top-level glue are left unhighlighted and
# show grey. Taps and fill are hidden.
#   group  colour   hex      legend                  instance prefixes
set units {
  0  green    #00FF00  "reduction"             {u_reduce}
  1  yellow   #FFFF00  "array and scheduler"   {u_array}
  2  cyan     #00FFFF  "table capture"         {u_tables}
  3  magenta  #FF00FF  "reconstruction"        {u_recon}
  4  red      #FF0000  "register port"         {u_regport u_reg_reset_sync u_core_reset_sync}
  7  blue     #0000FF  "spare groups"          {spare_}
  -  grey     #A0A0A0  "other cells"           {}
}

set group_of {}
foreach {group colour hex label prefixes} $units {
  foreach prefix $prefixes {
    lappend group_of $prefix $group
  }
  set count($group) 0
}

# Macros keep their own colour, so only standard cells are matched.
set highlights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name  [$inst getName]
  set group -
  foreach {prefix candidate} $group_of {
    if { [string match "$prefix*" $name] } {
      set group $candidate
      lappend highlights $name $group
      break
    }
  }
  if { $group eq "-" && ([$master getType] ne "CORE" || [string match "FILLER_*" $name]) } {
    continue
  }
  incr count($group)
}

# ------------------------------------------------------------------
# View
# ------------------------------------------------------------------

# Pin markers stand outside the die, so the view keeps a margin on
# every side. The legend fills a band below it, four entries a row.
set margin      5.0
set legend_row  8.0
set legend_band [expr { 2 * $legend_row + $margin }]
set column      [expr { ($die_width + 2 * $margin) / 4.0 }]
set area [list [expr { -$margin }] [expr { -$margin - $legend_band }] \
               [expr { $die_width + $margin }] [expr { $die_height + $margin }]]

# The window renders many shades of each colour, which makes a large
# PNG. It is saved to a scratch file and reduced to a small palette.
set scratch [file tempfile render efu_picture.png]
close $scratch

# Highlights and labels need the viewer's window, which exists only
# inside gui::show. An error there is kept and fails the run after the
# window closes.
proc save_picture { } {
  global highlights units render width area margin legend_row column
  if { [catch {
    foreach {name group} $highlights {
      gui::highlight_inst $name $group
    }

    # Signal nets stay visible because the pin markers follow them.
    foreach {control visible} {
      Nets/Power                       false
      Nets/Ground                      false
      {Shape Types/Routing/*}          false
      {Shape Types/Special Routing/*}  false
      {Instances/Physical/Fill cell}   false
      Instances/Physical/Welltap       false
      Misc/Instances/Names             false
      Misc/Instances/Pins              false
    } {
      gui::set_display_controls $control visible $visible
    }

    set index 0
    foreach {group colour hex label prefixes} $units {
      set x [expr { ($index % 4) * $column }]
      set y [expr { -$margin - 1.0 - ($index / 4) * $legend_row }]
      gui::add_label $x $y $label "top left" $hex 13
      incr index
    }

    save_image -width $width -area $area $render
  } message] } {
    set ::view_error $message
  }
}

set start [clock seconds]
gui::show save_picture false

if { [info exists view_error] } {
  file delete $render
  puts "picture: view failed: $view_error"
  exit 1
}
if { [file size $render] == 0 || [file mtime $render] < $start } {
  file delete $render
  puts "picture: the view was not saved"
  exit 1
}

# No dither, so flat areas stay flat and compress well. Date chunks are
# left out, so the same layout gives the same file.
file delete -force $png_file
if { [catch { exec magick $render +dither -colors 32 -define png:exclude-chunks=date,time \
                -set comment "Generated by scripts/picture.tcl" PNG8:$png_file } message] } {
  file delete $render
  puts "picture: palette reduction failed: $message"
  exit 1
}
file delete $render

# ------------------------------------------------------------------
# Colour list
# ------------------------------------------------------------------

puts "picture: $png_file, [file size $png_file] bytes"
foreach {group colour hex label prefixes} $units {
  set matched [expr { [llength $prefixes] ? [join $prefixes ", "] : "unmatched standard cells" }]
  puts [format "picture: %-8s %-8s %6d cells  %-20s %s" $colour $hex $count($group) $label $matched]
}
puts "picture: macros in their own colour, pins as markers on the die edge, taps and fill hidden"
