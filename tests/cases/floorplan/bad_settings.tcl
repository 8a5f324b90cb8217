# ============================================================================
# bad_settings.tcl
# Settings that break the layer and chain targets
# ============================================================================

# read over the layout's own settings
set signal_layer_max  met5
set scan_chain_count  4
