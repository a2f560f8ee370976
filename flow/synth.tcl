# =============================================================================
# synth.tcl: Yosys synthesis of msap_chip for the slow corner
# =============================================================================

yosys -import
source flow/config.tcl

set build     $::env(BUILD)
set rtl_files $::env(RTL_FILES)
set slow_lib  $platform/lib/sg13g2_stdcell_$cell_corner(slow).lib

# =============================================================================
# Read
# =============================================================================
foreach lib [corner_libs slow] {
    read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions]
foreach cell $black_boxes {
    lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# =============================================================================
# Generic synthesis, hierarchy kept
# =============================================================================
synth -top $design -run :fine
synth -top $design -run fine:check
opt -purge

# Flop names follow their registers, so that equivalence matches them.
splitnets
yosys rename -wire t:*DFF*

# =============================================================================
# Mapping
# =============================================================================
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_pf"
close $constraints

abc -script flow/abc.script -liberty $slow_lib {*}$dont_use_args \
    -constr $build/abc.constr -D $abc_period_ps
setundef -zero
splitnets
opt_clean -purge

# =============================================================================
# Count by unit, then flatten
# =============================================================================
tee -o $build/synth_stat_units.txt stat -liberty $slow_lib

# Mapped cells take public names before flattening, so that each keeps the
# path of its unit for placement regions and reports.
yosys rename -enumerate -pattern cell_% t:sg13g2_*
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge

tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $slow_lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
