# ============================================================================
# backend.mk : lane layout settings after placement
# ============================================================================

# The stages after placement read this file in place of config.mk, so that
# their settings leave the floorplan and placement standing
include $(PROJECT_ROOT)/flow/lane/config.mk
include $(LANE_FLOW)/cts.mk
include $(LANE_FLOW)/route.mk
