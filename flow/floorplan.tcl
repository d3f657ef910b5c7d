# ----------------------------------------------------------------------------
# floorplan.tcl : L-shaped outline, SRAMs, keep-outs and pins
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $build_dir/synth/$::env(DESIGN_NAME)_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers wide nets without places; placement buffers them again.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_MARGIN) margin_x margin_y
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  $::env(DIE_AREA) \
  -core_area [list [expr {$die_x0 + $margin_x}] [expr {$die_y0 + $margin_y}] \
                   [expr {$die_x1 - $margin_x}] [expr {$die_y1 - $margin_y}]]

# Tracks on the cells' grid: sites are 0.48 wide and rows 3.78 high.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set inst
}]

foreach {pattern x y orient} $::env(MACRO_PLACEMENT) {
  set matches [lmap inst $srams {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    set inst
  }]
  if {[llength $matches] != 1} {
    error "floorplan: $pattern matches [llength $matches] SRAMs"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach inst $srams {
  if {![$inst isPlaced]} {
    error "floorplan: SRAM [$inst getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

# Rows stop a halo short of every SRAM, and cells keep out of the halo.
set halo $::env(MACRO_PLACE_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $srams {
  set box [$inst getBBox]
  set h [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
    [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# The notch carries no rows, cells, wires or grid. Rows end a margin short
# of it; blockages cover it on every layer.
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set keep_x [expr {round(($notch_x0 - $::env(NOTCH_MARGIN)) * $dbu)}]
set keep_y [expr {round(($notch_y0 - $::env(NOTCH_MARGIN)) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y || [$box xMin] >= $keep_x} {
    if {[$box yMax] > $keep_y} {
      odb::dbRow_destroy $row
    }
    continue
  }
  if {[$box xMax] <= $keep_x} continue
  set site  [$row getSite]
  set width [$site getWidth]
  set count [expr {($keep_x - [$box xMin]) / $width}]
  lassign [$row getOrigin] row_x row_y
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $count $width
  }
}

set notch [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block $keep_x $keep_y {*}[lrange $notch 2 3]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}$notch
}

foreach {x0 y0 x1 y1} $::env(PLACE_SOFT_BLOCKAGES) {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of a group, with bus ranges such as smp_data[95:0] written out.
proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      foreach port [get_ports $pattern] {
        lappend ports [get_name $port]
      }
    }
  }
  return [lsort -dictionary -unique $ports]
}

set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical   $::env(PIN_LAYER_VERTICAL)
set pin_depth  1.0
set pin_gap    0.5

foreach {group patterns face low high} $::env(PIN_GROUPS) {
  set ports [group_ports $patterns]
  switch $face {
    west  { set_io_pin_constraint -pin_names $ports -region left:$low-$high }
    south { set_io_pin_constraint -pin_names $ports -region bottom:$low-$high }
    notch_west - notch_south {
      # The notch faces lie inside the box, so each pin is placed by hand,
      # evenly along its span and on a track, and a little short of the
      # notch's routing blockage.
      set step [expr {($high - $low) / double([llength $ports])}]
      set at   [expr {$low + $step / 2}]
      foreach port $ports {
        if {$face eq "notch_west"} {
          set y [expr {round($at / 0.42) * 0.42}]
          place_pin -pin_name $port -layer $horizontal \
            -location [list [expr {$notch_x0 - $pin_gap - $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.2]
        } else {
          set x [expr {round($at / 0.48) * 0.48}]
          place_pin -pin_name $port -layer $vertical \
            -location [list $x [expr {$notch_y0 - $pin_gap - $pin_depth / 2}]] -pin_size [list 0.2 $pin_depth]
        }
        set at [expr {$at + $step}]
      }
    }
    default { error "floorplan: unknown face $face of pin group $group" }
  }
}

place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2

# A layout that the chip takes in the place of an earlier one puts every
# pin where the earlier one has it.
if {$::env(PIN_PLACES) ne ""} {
  source $::env(PIN_PLACES)
}

save_stage floorplan
