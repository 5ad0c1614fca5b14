# ============================================================================
# erding_lrc.toml : sign-off configuration of the chip
# ============================================================================
include = "signoff/erding_lrc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/erding_lrc/synth/erding_lrc.v"
odb   = "build/erding_lrc/route/final.odb"
gds   = "build/erding_lrc/final/erding_lrc.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------------
# converter black box
# ----------------------------------------------------------------------------
[[macro]]
name  = "erding_tdc"
lef   = "views/erding_tdc/erding_tdc.lef"
lib   = { slow = "views/erding_tdc/erding_tdc_slow.lib", typical = "views/erding_tdc/erding_tdc_typ.lib", fast = "views/erding_tdc/erding_tdc_fast.lib" }
model = ["views/erding_tdc/erding_tdc_model.sv"]

# ----------------------------------------------------------------------------
# simulation models of own cells
# ----------------------------------------------------------------------------
[sim]
models = ["tb/sync_cell_model.sv"]
