# ==============================================================================
# synth.tcl    Yosys synthesis to ASAP7 cells
# ==============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir build/$level
source flow/$level.settings.tcl
file mkdir $build_dir/reports

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt      [dict get {L LVT SL SLVT R RVT} $synth_flavour]
set liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
dict for {name view} $macros {
    if {$name ni $blackbox_modules && [dict exists $view liberty SS]} {
        lappend liberty [dict get $view liberty SS]
    }
}

set liberty_args {}
foreach file $liberty {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

# The RTL's clock gate wrapper holds an RVT cell
set rvt_seq $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach file [lsort -unique [concat $liberty $rvt_seq]] {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

set slang_args [list -D SYNTHESIS --top $design_top --ignore-assertions]
foreach module $blackbox_modules {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Copies of a register that exist to bound its loads are named *_copy in the
# RTL. They are kept apart, or register merging folds them back into one.
proc_clean
setattr -set keep 1 {t:$dff} {n:*_copy} %i

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Carry chains take a parallel prefix, or ABC keeps the ripple of the
# generic map, which costs a quarter of the cycle in the product sums.
synth -flatten -top $design_top -booth -noabc -extra-map +/choices/$carry_prefix.v
opt -purge

# Registers are named after their outputs so that sign-off's proofs match
# them to the RTL.
yosys rename -wire {t:$_*DFF*}

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

dfflegalize -cell {$_DFF_P_} x
techmap -D FLOP_CELL=DFFHQNx1_ASAP7_75t_$synth_flavour -map flow/dff_map.v
opt

# ABC sizes against a BUFx4 driver and the load of four BUFx2 inputs
set constraints $build_dir/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx4_ASAP7_75t_$synth_flavour"
puts $out "set_load 3.9"
close $out

abc -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# One tie cell for each constant bit, so that scan stitching can lift a tied
# output alone.
hilomap -hicell TIEHIx1_ASAP7_75t_$synth_flavour H -locell TIELOx1_ASAP7_75t_$synth_flavour L

# A buffer joins each pair of nets that would otherwise be written as an
# assignment, which OpenROAD's netlist reader does not take.
insbuf -buf BUFx2_ASAP7_75t_$synth_flavour A Y
opt_clean -purge

# Hardened blocks are placed as they were built, so their instances lose the
# parameters that elaboration gave them.
foreach module $blackbox_modules {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------

tee -o $build_dir/reports/synth.check.rpt check -assert -mapped
tee -o $build_dir/reports/synth.area.rpt stat {*}$liberty_args -liberty $rvt_seq

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
