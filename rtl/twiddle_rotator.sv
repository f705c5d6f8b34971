// ----------------------------------------------------------------------------
// twiddle_rotator.sv : rounded rotation by multiples of 22.5 degrees
// ----------------------------------------------------------------------------

module twiddle_rotator (
    input  logic [1:0]         mode,
    input  logic signed [13:0] in_real,
    input  logic signed [13:0] in_imag,
    output logic signed [14:0] out_real,
    output logic signed [14:0] out_imag
);

    localparam logic [1:0] MODE_NONE = 2'd0;
    localparam logic [1:0] MODE_MINUS = 2'd1;
    localparam logic [1:0] MODE_PLUS = 2'd2;
    localparam logic [1:0] MODE_HALF = 2'd3;

    // operands
    logic signed [28:0] a;
    logic signed [28:0] b;
    logic signed [28:0] sum;
    logic signed [28:0] difference;

    assign a = 29'(in_real);
    assign b = 29'(in_imag);
    assign sum = a + b;
    assign difference = b - a;

    // constant products, cos 22.5 = 3784/4096, sin 22.5 = 1567/4096, cos 45 = 2896/4096
    logic signed [28:0] a_cos;
    logic signed [28:0] a_sin;
    logic signed [28:0] b_cos;
    logic signed [28:0] b_sin;
    logic signed [28:0] sum_half;
    logic signed [28:0] difference_half;

    assign a_cos = (a <<< 12) - (a <<< 8) - (a <<< 6) + (a <<< 3);
    assign a_sin = (a <<< 10) + (a <<< 9) + (a <<< 5) - a;
    assign b_cos = (b <<< 12) - (b <<< 8) - (b <<< 6) + (b <<< 3);
    assign b_sin = (b <<< 10) + (b <<< 9) + (b <<< 5) - b;
    assign sum_half = (sum <<< 11) + (sum <<< 10) - (sum <<< 8) + (sum <<< 6) + (sum <<< 4);
    assign difference_half = (difference <<< 11) + (difference <<< 10) - (difference <<< 8) + (difference <<< 6) + (difference <<< 4);

    // product of the selected mode, rounding constant included
    logic signed [28:0] real_rounded;
    logic signed [28:0] imag_rounded;

    always_comb begin
        case (mode)
            MODE_MINUS: begin
                real_rounded = 29'sd2048 + a_cos + b_sin;
                imag_rounded = 29'sd2048 + b_cos - a_sin;
            end
            MODE_PLUS: begin
                real_rounded = 29'sd2048 + a_cos - b_sin;
                imag_rounded = 29'sd2048 + b_cos + a_sin;
            end
            MODE_HALF: begin
                real_rounded = 29'sd2048 + sum_half;
                imag_rounded = 29'sd2048 + difference_half;
            end
            MODE_NONE: begin
                real_rounded = (a <<< 12) + 29'sd2048;
                imag_rounded = (b <<< 12) + 29'sd2048;
            end
        endcase
    end

    assign out_real = 15'(real_rounded >>> 12);
    assign out_imag = 15'(imag_rounded >>> 12);

endmodule
