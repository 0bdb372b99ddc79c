# ============================================================================
# vdec_lane.toml : lane partition sign-off configuration
# ============================================================================

include = "signoff/vdec_lane.limits.toml"
name    = "vdec_lane"
design  = "designs/vdec_lane.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The lane is tested where it stands in the cluster's bench, so the top's
# memories need their models here too
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
