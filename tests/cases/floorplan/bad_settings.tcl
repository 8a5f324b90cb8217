# ============================================================================
# bad_settings.tcl
# Layout settings that break the layer and chain targets
# ============================================================================

set signal_layer_min  met1
set signal_layer_max  met5
set power_layers      {met1 met4 met5}
set scan_chain_count  4
set scan_enable_port  scan_en
set scan_in_prefix    scan_in
set scan_out_prefix   scan_out
set scan_enable_max_fanout 20
