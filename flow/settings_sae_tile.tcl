# Tile settings by stage

# synthesis
set clock_ps 1000
set logic_vt {LVT SLVT}

# floorplan
set utilization 0.58
# The outline is fixed at the specification's goal for the tile's area (18,420 um2 at a
# height of 168.48 um). Sized from the netlist at 58%, the netlist that keeps RTL
# register names stepped the width to 109.728 um, 0.4% over the goal. The floorplan
# stops if the fixed width puts the netlist more than two points over 58%.
set die_width 109.296
set tap_distance 25
set core_margin_x 1.296
set core_margin_y 1.08

# The tile height is the row pitch of the top minus one channel. The top's own
# cells are not synthesized yet when the tile is sized, so an estimate stands in.
set top_utilization 0.53
set top_aspect 1.5
set top_own_area_um2 3400
set sram_area_um2 [expr {24 * 33.25 * 46.8}]
set row_channel_um 12

# power grid
set strap_width 0.12
set strap_pitch 5.4

# placement
set place_density 0.80
# Repair splits nets above this fanout. Run 13's tile kept one BUFx5 net with 59 loads
# under the slew limit on the flow's own wires, and sign-off read 358 ps on it.
set max_fanout 24
set top_layer M5
set layer_adjustment 0.25

set macro_lefs {}
set macro_libs {}

# scan: clock port, chain count, first chain index
set scan_chains {clk 2 0}
set scan_tile_chains 0
set scan_tail_flops 0
