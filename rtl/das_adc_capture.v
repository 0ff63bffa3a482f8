// ---------------------------------------------------------------------------
// das_adc_capture.v
// ADC sample and marker port registers
// ---------------------------------------------------------------------------

module das_adc_capture (
    input             clk_core,
    input             scan_mode,
    input      [15:0] adc_i,
    input      [15:0] adc_q,
    input             adc_pulse_start,
    output reg [31:0] sample_data,
    output reg        sample_marker
);

    // Inputs held at 0 in scan_mode, for the pattern generator
    wire run = ~scan_mode;

    // Port registers
    always @(posedge clk_core) begin
        sample_data   <= {adc_q, adc_i} & {32{run}};
        sample_marker <= adc_pulse_start & run;
    end

endmodule
