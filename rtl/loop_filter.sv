// Second-order loop filter of one tracking loop.
module loop_filter (
    input  logic        step_clock,         // runs in the select cycle and READ
    input  logic        sum_clock,          // runs in READ and WAIT
    input  logic        combine,            // WAIT
    input  logic [21:0] error,
    input  logic [4:0]  shift,
    input  logic [31:0] integrator,
    output logic [31:0] integrator_next,
    output logic [31:0] rate
);

    // GAIN SHIFT
    logic [31:0] shifted_error;

    assign shifted_error = {{10{error[21]}}, error} << shift;

    // STEP REGISTERS
    // The proportional term is shifted in the select cycle and moves to rate_step in READ, where
    // WAIT adds the integral term. The update after the RAM read then needs two-input adds only.
    logic [31:0] integral_step;
    logic [31:0] rate_step;

    always_ff @(posedge step_clock) begin
        integral_step <= shifted_error;
    end

    always_ff @(posedge sum_clock) begin
        rate_step <= combine ? rate_step + integral_step : integral_step;
    end

    // UPDATE
    assign integrator_next = integrator + integral_step;
    assign rate = integrator + rate_step;

endmodule
