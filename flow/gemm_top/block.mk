# gemm_top's own checks: all of them on the final layout, the floorplan's on
# the placed one. top_flat_timing reads the sign-off runs of both levels.
OWN_CHECKS_gemm_top = top_utilization top_channels top_pins top_clock top_vt_share top_flat_timing
PLACED_CHECKS_gemm_top = top_channels top_pins

# synthesis: flops and clock buffers LVT, SLVT where a path needs it
SYNTH_VTS_gemm_top ?= L SL
