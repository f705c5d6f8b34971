# ----------------------------------------------------------------------------
# eco1_patch.sdc : the ECO's new logic alone, on core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.333 [get_ports clk]

# Register outputs of the chip arrive early.  The released D inputs that the
# patch passes on arrive late, as in the released layout, so the mux on them
# comes last.
set_input_delay 1.0 -clock core_clk [get_ports {test_mode capture_* smp_* job_active job_finished sel_first[*] window_end* record_*}]
set_input_delay 6.5 -clock core_clk [get_ports {sel_first_next* job_cancel_next}]
set_output_delay 0.5 -clock core_clk [all_outputs]
