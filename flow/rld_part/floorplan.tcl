source flow/lib.tcl

initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_layers

# macros keep their pins on the M4 tracks (0.048 um) and their edges on the site grid
set pin_pitch 0.048
set site_width 0.054

# each column is centred in height, so that the strips above and below it stay narrow channels
proc column_start {masters} {
  global core_height pin_pitch
  set height 0
  foreach master $masters {
    set height [expr {$height + [lindex [master_size $master] 1]}]
  }
  snap [expr {($core_height - $height) / 2}] $pin_pitch
}

# stream buffer banks: one column on the outer edge, bank 0 to the south
lassign [master_size fakeram_256x64] bank_width bank_height
set banks [instances_of fakeram_256x64]
set bank_bottom [column_start [lmap bank $banks { [$bank getMaster] getName }]]
set y $bank_bottom
# a bank's lowest pin lies 0.048 um above its edge, so abutted banks put it 0.048 um from the obstruction below,
# under the 0.072 um that M4 needs from wide metal; two pitches between banks clear it
set bank_gap 0.072
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list 0 $y] -orientation MY -exact
  set y [snap [expr {$y + $bank_height + $bank_gap}] $pin_pitch]
}

# run queue and reorder macros: a second column beside the banks, run queue to the south
set column_x [snap [expr {$bank_width + $column_gap}] $site_width]
set column [concat [instances_of fakeregfile_64x64] [instances_of fakeregfile_128x64]]
set column_bottom [column_start [lmap macro $column { [$macro getMaster] getName }]]
set y $column_bottom
foreach macro $column {
  place_macro -macro_name [$macro getName] -location [list $column_x $y] -orientation MY -exact
  lassign [master_size [[$macro getMaster] getName]] width height
  set y [snap [expr {$y + $height}] $pin_pitch]
}
set column_top $y

# no cells in the channel between the columns, since its rows would get no taps
create_blockage -region [list $bank_width $column_bottom $column_x $column_top]

# rows stop a halo short of the macros; taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
