# gemm_top's own checks: all of them on the final layout, the floorplan's on
# the placed one. top_flat_timing reads the sign-off runs of both levels.
OWN_CHECKS_gemm_top = top_utilization top_channels top_pins top_clock top_vt_share top_flat_timing reset_assertion
PLACED_CHECKS_gemm_top = top_channels top_pins

# synthesis: flops and clock buffers LVT, SLVT where a path needs it
SYNTH_VTS_gemm_top ?= L SL

# the tile stays a hardened block; the SRAMs have one typical view each
SYNTH_BLACKBOX_gemm_top ?= gemm_tile
SYNTH_MACRO_LIBS_gemm_top ?= build/gemm_tile/views/gemm_tile_SS.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
