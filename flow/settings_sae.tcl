# Top settings by stage

# synthesis
set clock_ps 1000
set logic_vt {LVT SLVT}

# floorplan
set utilization 0.54
set aspect 1.5
set core_margin 2.16
set row_channel_max 12.0
set macro_halo 1.08
set sram_gap 1.08
set tap_distance 25

# Share of the free width in each row for the feeder strip (west), the two
# SRAM multiplexer strips and the request strip (east)
set strip_share {west 0.30 mux 0.15 east 0.40}

# power grid
# M5 straps every 5.4 um: a row that ends at a macro reached its last rail via up to
# 10.8 um back, and run 16 dropped 29.1 mV (4.16%) on VSS at the clock root's buffers
# at such a row end beside tile 4 (M1 and M2 rails are 0.018 um wide)
set rail_strap_pitch 5.4
set upper_strap_pitch 10.8
# Over the tiles only M6 carries horizontal wires. Its straps at 0.288 um left three
# tracks in the gcells they crossed, where the overflow of the M7-only trials of run 12
# lay (12 of 20 on M6 after 15 rounds). At 0.160 um a strap pair takes five tracks fewer.
set m6_strap_width 0.160
# M8 and M9, which carry power alone, every 10.8 um: a tile draws its current from the
# M6 strap across its middle in the IR analysis, and M7 then carried it up to 10.8 um
# to the next M8 strap (tile nodes 2.76% with the tiles' power alone at 21.6 um, 1.85%
# at 10.8 um, on run 16's grid)
set top_strap_pitch 10.8

# placement
# The top's congestion is the row buses on M6 over the tiles, which no cell move can
# relieve. Routability-driven placement went round 21 times there and ended with more
# overflow than after 5, so the top is placed for timing alone.
set place_routability 0
set place_density 0.70
# Repair splits nets above this fanout. Run 13's tile kept one BUFx5 net with 59 loads
# under the slew limit on the flow's own wires, and sign-off read 358 ps on it.
set max_fanout 24

# The request ports' output and credit registers stand in the east strip beside their
# pins, with room for the port buffers between them and the edge
set edge_register_ports {req*}
set edge_register_gap 6.0
set top_layer M7
set layer_adjustment 0.25

# scan: clock port, chain count, first chain index. Core chains 0 to 7 run through
# tile 0 to 7 first, whose two chains the RTL already links.
set scan_chains {clk 9 0 pclk 1 9}
set scan_tile_chains 8
set scan_tail_flops 8
set tile_scan_report $::env(BUILD)/sae_tile/scan.txt
# Each scan_out port is driven through a buffer of its own (run 14 drove them
# straight from the chains' last flops)
set scan_out_buffer BUFx4_ASAP7_75t_L

# tile views
set macro_lefs [list $::env(TILE_VIEWS_DIR)/sae_tile.lef]
set macro_libs [list $::env(TILE_VIEWS_DIR)/sae_tile_%c.lib]
