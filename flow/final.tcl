# Extraction, final timing and the hand-off files
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/rvt.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
set block [ord::get_db_block]
set views $out/final_views

# Timing view of one corner
# The views are written in sessions of their own, one corner each, because with several
# corners loaded every view gets the slow corner's clock to output. This session runs
# with VIEWS set, so the SDC leaves out the clock driver that the model would count.
if {[info exists ::env(FINAL_VIEW)]} {
  set corner [lindex $corners 0]
  read_spef -corner $corner $out/final_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
  exit
}

# Worst slew at the register clock pins, then over every pin on a clock net
# (buffers, gates and register clock pins), at the corners of this session
proc worst_slew {pins} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc clock_slews {} {
  set registers [sta::all_registers -clock_pins]
  set tree $registers
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        lappend tree [sta::find_pin [$iterm getName]]
      }
    }
  }
  return [format "clock pins %.1f ps at %s, whole tree %.1f ps at %s" \
    {*}[worst_slew $registers] {*}[worst_slew $tree]]
}

# Clock slew at typical, in a session of its own
if {[info exists ::env(FINAL_SLEW)]} {
  read_spef -corner tt $out/final_ss.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set report [open $out/final_summary.txt a]
  puts $report "tt slew: [clock_slews]"
  close $report
  exit
}

set summary $out/final_summary.txt
file delete $summary
global_connect

# Database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out/final.v

# Extraction
# ASAP7 has one set of RC rules, so both corners get the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final_ss.spef
file copy -force $out/final_ss.spef $out/final_ff.spef
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}

# Timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin by_corner} $pins {
    dict for {corner seconds} $by_corner {
      dict lappend arrivals $corner [expr {$seconds * 1e12}]
    }
  }
}
set report [open $summary w]
dict for {corner values} $arrivals {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%s clock arrival min %.1f mean %.1f max %.1f spread %.1f ps (%d pins)" \
    $corner $low $mean $high [expr {$high - $low}] [llength $values]]
}
puts $report "slew, worst of [join $corners {, }]: [clock_slews]"
foreach name $corners {
  set corner [sta::find_scene $name]
  puts $report [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $name \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
close $report
report_cells $summary
tee -file $summary -append -quiet {report_design_area}

set report $out/final_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
file delete $out/final_clock.txt
foreach corner $corners {
  tee -file $out/final_clock.txt -append -quiet "report_clock_latency -scenes $corner -digits 1"
  tee -file $out/final_clock.txt -append -quiet "report_clock_skew -scenes $corner -digits 1"
}

# Clock slew at typical, where the flow has the typical Liberty of the cells and of
# every macro (the tile's final stage writes ss and ff views only)
set typical [llength [glob -nocomplain $::env(LIB_DIR)/*_TT_nldm_*.lib]]
foreach lib $macro_libs {
  if {![file exists [string map {%c tt} $lib]]} {
    set typical 0
  }
}
if {$typical} {
  exec env FINAL_SLEW=1 CORNERS=tt IN=$out/final.odb \
    openroad -no_init -exit $::env(FLOW_DIR)/final.tcl > $out/final_slew_tt.log 2>@1
} else {
  set report [open $summary a]
  puts $report "tt slew not measured, no typical Liberty of the cells or of a macro"
  close $report
}

# Views for the level above
if {$write_views} {
  file mkdir $views
  source $::env(FLOW_DIR)/lef_outline.tcl
  write_outline_lef $views/$level.lef
  foreach corner $corners {
    exec env FINAL_VIEW=1 VIEWS=1 CORNERS=$corner IN=$out/final.odb \
      openroad -no_init -exit $::env(FLOW_DIR)/final.tcl > $out/final_view_$corner.log 2>@1
  }
}

# GDS
# The kit's layer map needs the LEFs by absolute path, or a DEF read from here loses its vias,
# and a macro whose LEF is not found becomes a cell of no size, which puts mirrored copies off
# their places (run 12).
# Cells that the DEF reader made from LEF are emptied and then filled from the GDS files.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_64x256.lef {*}[lmap lef $macro_lefs {file normalize $lef}]
set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
lappend gds_files {*}$macro_gds

set merge {
import re
import sys
import klayout.db as db

tech_file, def_file, top_name, out_file, empty_allowed = sys.argv[1:6]
lefs = sys.argv[6].split()
gds_files = sys.argv[7].split()

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in gds_files:
    layout.read(name, gds_options)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(empty_allowed, cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
result.write(out_file)
print(f"wrote {out_file}, {errors} empty cells")
sys.exit(1 if errors else 0)
}
exec $::env(PYTHON_EXE) -c $merge $platform/KLayout/asap7.lyt $out/final.def $level $out/final.gds \
  {fakeram.*} [join $lefs] [join $gds_files] > $out/final_gds.log 2>@1

# Picture
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out/final.full.png
exec convert $out/final.full.png -colors 32 $out/final.png
file delete $out/final.full.png
