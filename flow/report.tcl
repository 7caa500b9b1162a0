# ============================================================================
# report.tcl
# Final timing of a routed level at one corner
# ============================================================================

source flow/setup.tcl
load_checkpoint final
read_spef $results/final.spef

report_stage final_$corner
report_check_types -max_slew -max_capacitance -max_fanout -violators

