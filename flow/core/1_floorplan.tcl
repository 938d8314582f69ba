# Core floorplan: outline, rows, tracks, macros, keep-outs and ports

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir common macros.tcl]

read_libraries
read_lefs
read_verilog [env_or PNR_NETLIST [file join $build_dir $level synth $level.synth.v]]
link_design $level
dont_use_cells
read_constraints

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_tracks
align_tracks
routing_layers

# macros by kit cell and unit
set hash_banks [find_macros fakeram_256x128 u_encoder]
set occupancy [find_macros fakeram_256x128 u_stepper]
set ray_state [find_macros fakeram7_64x256 u_stepper]
set weights [find_macros fakeram7_64x256 u_mlp]
set pixel_state [find_macros fakeregfile_64x64 u_compositor]
require_macros $hash_banks 8 "hash banks under u_encoder"
require_macros $occupancy 1 "occupancy SRAM under u_stepper"
require_macros $ray_state 1 "ray state SRAM under u_stepper"
require_macros $weights 2 "weight SRAMs under u_mlp"
require_macros $pixel_state 1 "register file under u_compositor"

lassign [core_box] cx0 cy0 cx1 cy1

# place_macro moves a macro onto the nearest track, so north-edge macros start
# one M4 pitch lower to stay inside the core
set track_slack 0.048
lassign [macro_size [lindex $hash_banks 0]] bank_width bank_height

# South row. The occupancy bank faces east into a channel of stepper logic; the
# hash banks follow in facing pairs (MY, channel, R0) and the pairs stand back
# to back, so every pin edge looks into a channel.
put_macro [lindex $occupancy 0] $cx0 $cy0 MY
set x [expr {$cx0 + $bank_width + $occupancy_channel}]
foreach {west east} $hash_banks {
  put_macro $west $x $cy0 MY
  set x [expr {$x + $bank_width + $bank_channel}]
  put_macro $east $x $cy0 R0
  set x [expr {$x + $bank_width}]
}

# ray state at the west, above the row, pins east towards the stepper
set row_top [lindex [macro_box [lindex $occupancy 0]] 3]
put_macro [lindex $ray_state 0] $cx0 [expr {$row_top + $state_gap}] MY

# weights as a facing pair in the north-east corner
lassign [macro_size [lindex $weights 0]] weight_width weight_height
set weight_y [expr {$cy1 - $weight_height - $track_slack}]
put_macro [lindex $weights 1] [expr {$cx1 - $weight_width}] $weight_y R0
put_macro [lindex $weights 0] [expr {$cx1 - 2 * $weight_width - $weight_channel}] $weight_y MY

# register file on the north edge between the MLP and the ports, pins west
lassign [macro_size [lindex $pixel_state 0]] file_width file_height
set file_x [expr {($cx0 + [lindex $pin_span 1] + [lindex [macro_box [lindex $weights 0]] 0]) / 2.0}]
put_macro [lindex $pixel_state 0] $file_x [expr {$cy1 - $file_height - $track_slack}] R0

# Channels are kept partly free for routing. A limit under the placement
# density empties a channel altogether, so it stays above that.
set channel_density [env_or PNR_CHANNEL_DENSITY 75]
set channel_inset [expr {$macro_row_halo_x + 0.54}]
channel_blockage [lindex $occupancy 0] [lindex $hash_banks 0] $channel_density $channel_inset
foreach {west east} $hash_banks {
  channel_blockage $west $east $channel_density $channel_inset
}
channel_blockage [lindex $weights 0] [lindex $weights 1] $channel_density $channel_inset

# ports: one cluster on the north edge, clock on the top layer
set signal_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk"} {
    lappend signal_ports $name
  }
}
# A horizontal layer's pin would be pushed to a side edge, so the clock pin is
# drawn as a short bar that touches the north edge.
place_pin -pin_name clk -layer $clock_pin_layer -pin_size {0.5 0.192} \
  -location [list $clock_pin_x [expr {$die_height - 0.096}]]
set_io_pin_constraint -pin_names $signal_ports -region "$pin_edge:[lindex $pin_span 0]-[lindex $pin_span 1]"
place_pins -hor_layers M4 -ver_layers {M3 M5}

foreach name [concat $occupancy $hash_banks $ray_state $weights $pixel_state] {
  puts [format "macro %-40s %-3s %s" $name [[[ord::get_db_block] findInst $name] getOrient] [macro_box $name]]
}
save_stage
