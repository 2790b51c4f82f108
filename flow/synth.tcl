# Yosys synthesis of one level, flat, at the slow corner
yosys -import

source $::env(SETTINGS)
set level $::env(LEVEL)
set out $::env(OUT)
set lib_dir $::env(LIB_DIR)

# Liberty
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt $logic_vt {
  foreach group {AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[subst $group].lib
  }
}
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

foreach lib [concat $seq_lib $logic_libs $sram_lib] {
  read_liberty -lib -overwrite $lib
}

# The platform's own dont_use list, plus DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

# RTL
set blackboxes {fakeram7_64x256}
if {$level eq "sae"} {
  lappend blackboxes sae_tile
}
set slang_args [list --top $level --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $level

# Arrays as flops
# We map arrays here so that every word keeps its RTL name (bank_one[16]). The
# memory passes in synth widen the words and copy read pointers into unnamed flops.
# Tcl's own proc and rename hide the Yosys commands of the same name.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# Zero start
# Flops start at zero while the logic is optimized, as the RTL check assumes. A flop
# without reset that only ever loads a constant (slot_keep[*][0]) then stays, and a
# read past the end of an array gives zero.
setundef -zero -init {t:$*ff*}
setundef -undriven -zero

# Generic synthesis
# No FSM recoding, so that state registers keep their RTL encoding.
synth -top $level -flatten -noabc -nofsm -run :fine
synth -top $level -flatten -noabc -nofsm -run fine:check

# Flop names
# Flops take the name of the register on Q before the purge, which moves Q onto an
# alias such as a port or an array read.
yosys rename -wire
opt -purge

# Clock gates from register enables
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 2

# Flops and logic
setattr -unset init
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_ps -script $::env(FLOW_DIR)/abc.script -constr $constraints {*}$liberty_args {*}$dont_use

setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped

# Reports
set stat_libs {}
foreach lib [concat $seq_lib $logic_libs $sram_lib] {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
tee -q -o $out/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# read_slang gives each black-box instance every parameter of its RTL module,
# localparams and genvars too, which OpenROAD's Verilog reader rejects. Strip them.
if {[llength $blackboxes] > 1} {
  set file [open $out/synth.v]
  set text [read $file]
  close $file
  foreach module $blackboxes {
    regsub -all "\\m$module #\\(\\s*(\\.\\w+\\(\[^)\]*\\),?\\s*)*\\)" $text $module text
  }
  set file [open $out/synth.v w]
  puts -nonewline $file $text
  close $file
}
