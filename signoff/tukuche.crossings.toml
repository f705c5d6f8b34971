# ----------------------------------------------------------------------------
# tukuche.crossings.toml : clock-domain crossings of the chip level
# ----------------------------------------------------------------------------

# ============================================================================
# Resets
# ============================================================================

# Domain reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.*", "u_clock_reset.u_adc_reset_sync.*",
          "u_clock_reset.u_ring_reset_sync.*", "u_clock_reset.u_capture_release_sync.*"]
reason = "rst_n asserts asynchronously and is released by two flops of each domain's clock (Tukuche-PS Interface Description, section 3.1). Each test-mode bypass is one kit mux cell (reset_mux), changed after RTL freeze from a conditional assign that synthesis merged with the stage flop into a consensus term, so that case analysis on test_mode removes the bypass and this entry is verified"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.capture_active"]
to     = ["u_clock_reset.u_adc_reset_sync.*"]
reason = "the capture soft reset is asserted from core_clk and released in adc_clk by that domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_adc_reset_sync.second_stage"]
to     = ["u_clock_reset.u_capture_release_sync.first_stage"]
reason = "the write side's release is synchronized back into core_clk before the FIFO's read side is released"

# Scan shift, with rst_n held high by the tester
[[crossing]]
scheme = "static"
from   = ["rst_n"]
modes  = ["shift"]
reason = "rst_n is held high through scan shift and reaches every domain reset through the test-mode bypass, so no reset edge occurs in this mode"

# ============================================================================
# Control bits
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.enables[0]", "u_ring_port.request_toggle", "u_ring_port.acknowledge_toggle",
          "u_capture.overflow_toggle"]
reason = "capture enable level, the ring request and acknowledge toggles and the capture overflow toggle, each through a two-flop synchronizer"

# ============================================================================
# Capture FIFO
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.write_gray"]
reason = "Gray-coded write pointer, one two-flop synchronizer a bit into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.read_gray"]
reason = "Gray-coded read pointer, one two-flop synchronizer a bit into adc_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.u_fifo.memory"]
to     = ["u_channelizer.u_filter.history"]
reason = "FIFO words, read by the core pointer only once the synchronized write pointer counts them"

# ============================================================================
# Register ring
# ============================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_ring_port.frame"]
to     = ["u_ring_port.reg_address", "u_ring_port.reg_wdata", "u_ring_port.reg_write"]
reason = "request fields held in the receive register until the next start bit and taken on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_port.response_data", "u_ring_port.response_error"]
to     = ["u_ring_port.transmit"]
reason = "read data and error held from the acknowledge toggle to the next request, and used only once the synchronized acknowledge matches the request"
