# ==============================================================================
# eco_extract.tcl: parasitics of the routed chip for the ECO
# ==============================================================================

# The extractor orders every wire of the database again, and the detailed
# router reads 1,500 of the ordered wires back as non-orthogonal (DRT-1010).
# Extraction therefore runs in a session of its own that writes no database,
# and the repair session reads the SPEF files.
read_db $::env(ECO_INPUT)
set stem $::env(SPEF_STEM)

# Corner spread of the sign-off timing: ground and coupling capacitance at
# 1.12 and 0.88 of the platform's nominal rules, resistance nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $stem.slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $stem.fast.spef
