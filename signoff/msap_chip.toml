# =============================================================================
# msap_chip.toml: sign-off configuration of the flat chip
# =============================================================================
include = "signoff/msap_chip.limits.toml"
design  = "design.json"
patience = 4
related_clocks = [["CLK", "CLK_BRD"]]

[files]
synth = "build/msap_chip/synth.v"
odb   = "build/msap_chip/final.odb"
gds   = "build/msap_chip/final.gds"

# =============================================================================
# Corners: pad-ring Liberty beside the kit's cells
# =============================================================================
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]


# =============================================================================
# Timing cases
# =============================================================================
[[timing.macro_pin]]
name   = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_irq/pad", "u_pad_out_overrun/pad"]
reason = "the board load is 10 pF, above the pad's Liberty limit, within its delay tables"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan replacement and stitching are made by the flow after synthesis"
