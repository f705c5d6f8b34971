// ----------------------------------------------------------------------------
// output_receiver.sv : output port receiver and timing checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module output_receiver (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       out_clk,
  input  logic [7:0] out_data,
  input  logic       out_valid,
  input  logic       out_last
);

  import tukuche_tb_pkg::*;

  localparam real TOLERANCE_NS = 0.05;

  real     last_rise = -1.0;
  real     last_fall = -1.0;
  real     release_time = -1.0;
  bit      in_record = 0;
  record_t record;
  int      expected_length;
  int      clock_faults = 0;
  int      timing_faults = 0;
  longint  rises = 0;

  always @(posedge rst_n)
    if (checks_armed)
      release_time = $realtime;

  always @(negedge rst_n) begin
    in_record = 0;
    last_rise = -1.0;
    last_fall = -1.0;
  end

  // ==========================================================================
  // Forwarded clock: core_clk divided by four, high for two core periods
  // ==========================================================================

  always @(posedge out_clk) begin
    if (rst_n && checks_armed && !test_mode_run && last_rise >= 0.0 && clock_faults < 5) begin
      if ($realtime - last_rise < 4.0 * core_period_ns - TOLERANCE_NS ||
          $realtime - last_rise > 4.0 * core_period_ns + TOLERANCE_NS) begin
        clock_faults++;
        fail($sformatf("out_clk: rising edges %0.3f ns apart, expected %0.3f", $realtime - last_rise,
                       4.0 * core_period_ns));
      end
    end
    if (rst_n && checks_armed && !test_mode_run && last_fall >= 0.0 && clock_faults < 5 &&
        ($realtime - last_fall < 2.0 * core_period_ns - TOLERANCE_NS ||
         $realtime - last_fall > 2.0 * core_period_ns + TOLERANCE_NS)) begin
      clock_faults++;
      fail($sformatf("out_clk: low for %0.3f ns, expected %0.3f", $realtime - last_fall, 2.0 * core_period_ns));
    end
    if (rst_n && checks_armed && !test_mode_run)
      last_rise = $realtime;
    rises++;
  end

  always @(negedge out_clk) begin
    if (rst_n && checks_armed && !test_mode_run && last_rise >= 0.0 && clock_faults < 5 &&
        ($realtime - last_rise < 2.0 * core_period_ns - TOLERANCE_NS ||
         $realtime - last_rise > 2.0 * core_period_ns + TOLERANCE_NS)) begin
      clock_faults++;
      fail($sformatf("out_clk: high for %0.3f ns, expected %0.3f", $realtime - last_rise, 2.0 * core_period_ns));
    end
    if (rst_n && checks_armed && !test_mode_run)
      last_fall = $realtime;
  end

  // The clock keeps running outside rst_n, an OUTPUT reset included
  always @(posedge core_clk) begin
    if (rst_n && checks_armed && !test_mode_run && release_time >= 0.0 && $realtime - release_time > 1000.0 && clock_faults < 5 &&
        (last_rise < 0.0 || $realtime - last_rise > 4.0 * core_period_ns + 1.0)) begin
      clock_faults++;
      fail("out_clk: stopped");
    end
  end

  // ==========================================================================
  // Outputs change one core period after the rising edge of out_clk
  // ==========================================================================

  always @(out_data or out_valid or out_last) begin
    if (rst_n && checks_armed && last_rise >= 0.0 && timing_faults < 5) begin
      if ($realtime - last_rise < core_period_ns - TOLERANCE_NS ||
          $realtime - last_rise > core_period_ns + TOLERANCE_NS) begin
        timing_faults++;
        fail($sformatf("output port: out_ changed %0.3f ns after the out_clk edge, expected %0.3f",
                       $realtime - last_rise, core_period_ns));
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  always @(posedge out_clk) begin
    if (rst_n && checks_armed) begin
      if (!out_valid) begin
        check(out_data == 8'h00 && out_last == 1'b0,
              $sformatf("output port: out_data %02h out_last %b while out_valid is 0", out_data, out_last));
        if (in_record) begin
          in_record = 0;
          rx_cuts++;
          if (!rx_cut_allowed)
            fail($sformatf("output port: record %s cut after %0d bytes", record_text(record), record.length));
        end
      end
      else if (!in_record) begin
        record = '0;
        record.bytes[7:0] = out_data;
        record.length = 1;
        rx_last_header_time = $realtime;
        expected_length = record_length(out_data[7:4]);
        if (expected_length == 0 || out_data[3] != 1'b0) begin
          fail($sformatf("output port: header byte %02h", out_data));
          expected_length = 2;
        end
        check(out_last == 1'b0, $sformatf("output port: out_last on header %02h", out_data));
        in_record = 1;
      end
      else begin
        record.bytes[8*record.length +: 8] = out_data;
        record.length++;
        if (record.length == expected_length) begin
          check(out_last == 1'b1, $sformatf("output port: no out_last on byte %0d of %s", record.length,
                                            record_text(record)));
          rx_records[record_channel(record)].push_back(record);
          rx_times[record_channel(record)].push_back($realtime);
          rx_record_count++;
          rx_byte_count += record.length;
          in_record = 0;
        end
        else if (out_last) begin
          fail($sformatf("output port: out_last on byte %0d of %s", record.length, record_text(record)));
          in_record = 0;
        end
      end
    end
  end

endmodule
