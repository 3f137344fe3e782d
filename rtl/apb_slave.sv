// APB3 slave with the local registers, the interrupt output and the request side of the core handshake.
module apb_slave #(
    parameter int LANES = 8
) (
    input  logic       clock,
    input  logic       reset_n,                // apb_presetn, released on a clock edge
    input  logic       core_reset_for_apb_n,   // core reset as seen in this domain

    // APB
    input  logic       psel,
    input  logic       penable,
    input  logic       pwrite,
    input  logic [9:0] paddr,
    input  logic [7:0] pwdata,
    output logic [7:0] prdata,
    output logic       pready,
    output logic       pslverr,
    output logic       irq,

    // CORE STATE
    input  logic       core_in_reset,          // core domain
    input  logic [6:0] interrupt_sources,      // core domain

    // HANDSHAKE
    output logic       request,
    output logic [9:0] request_address,
    output logic       request_write,
    output logic [7:0] request_write_data,
    input  logic       acknowledge,            // core domain
    input  logic [7:0] acknowledge_read_data,  // core domain, stable while acknowledge is high
    output logic       pop_toggle
);

    localparam logic [9:0] FIFO_LAST_BYTE = 10'h0A3;

    // SYNCHRONISERS

    logic core_reset_seen;
    logic acknowledge_seen;
    logic [6:0] interrupt_status;

    // Cleared by apb_presetn to "running", so an access in the first cycle after an APB reset
    // goes to the core; a core still in reset then ends it with an error two cycles later.
    sync_bit u_sync_core_reset (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (core_in_reset),
        .data_out(core_reset_seen)
    );

    // Cleared by the core reset only, so that a late acknowledge caught while apb_presetn is
    // low still holds off the next request.
    sync_bit u_sync_acknowledge (
        .clock   (clock),
        .reset_n (core_reset_for_apb_n),
        .data_in (acknowledge),
        .data_out(acknowledge_seen)
    );

    sync_bit u_sync_irq_solution (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (interrupt_sources[0]),
        .data_out(interrupt_status[0])
    );

    sync_bit u_sync_irq_fifo_data (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (interrupt_sources[1]),
        .data_out(interrupt_status[1])
    );

    sync_bit u_sync_irq_fifo_overflow (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (interrupt_sources[2]),
        .data_out(interrupt_status[2])
    );

    sync_bit u_sync_irq_overrun (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (interrupt_sources[3]),
        .data_out(interrupt_status[3])
    );

    sync_bit u_sync_irq_sample_lost (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (interrupt_sources[4]),
        .data_out(interrupt_status[4])
    );

    sync_bit u_sync_irq_missed (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (interrupt_sources[5]),
        .data_out(interrupt_status[5])
    );

    sync_bit u_sync_irq_bist_done (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (interrupt_sources[6]),
        .data_out(interrupt_status[6])
    );

    // ADDRESS DECODE

    logic setup;
    logic completing;
    logic local_address;
    logic unmapped_address;
    logic core_address;
    logic start_core;
    logic pending;
    logic [6:0] irq_enable;
    logic [7:0] local_read_data;

    assign setup = psel & ~penable & ~pready & ~pending;
    assign completing = psel & penable & pready;

    assign local_address = paddr[9:4] == 6'd0;
    assign unmapped_address = paddr[9:8] != 2'd0;
    assign core_address = ~local_address & ~unmapped_address;
    assign start_core = setup & core_address & ~core_reset_seen;

    always_comb begin
        case (paddr[3:0])
            4'h0:    local_read_data = 8'h4C;
            4'h1:    local_read_data = 8'h01;
            4'h2:    local_read_data = 8'(LANES);
            4'h3:    local_read_data = {7'd0, core_reset_seen};
            4'h4:    local_read_data = {1'b0, interrupt_status};
            4'h5:    local_read_data = {1'b0, irq_enable};
            default: local_read_data = 8'h00;
        endcase
    end

    // APB RELEASE

    // A request cut by apb_presetn can still be committed, and its acknowledge ends within
    // four core cycles of the cut. No request rises on the first two edges after the release,
    // so that acknowledge is either gone or already at the synchroniser's output, where the
    // request gate sees it.
    logic [1:0] release_delay;
    logic       request_allowed;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            release_delay <= 2'b00;
        end else begin
            release_delay <= {release_delay[0], 1'b1};
        end
    end

    assign request_allowed = release_delay[1];

    // TRANSFER CONTROL

    logic wait_error;
    logic wait_done;

    assign wait_error = pending & ~pready & core_reset_seen;
    assign wait_done = pending & ~pready & request & acknowledge_seen & ~core_reset_seen;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 8'h00;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;

            if (start_core) begin
                pending <= 1'b1;
            end else if (pready) begin
                pending <= 1'b0;
            end

            // Local and unmapped addresses, and every core address while the core is in
            // reset, answer in the first access cycle.
            if (setup && !start_core) begin
                pready <= 1'b1;
                pslverr <= core_address;
                prdata <= (local_address && !pwrite) ? local_read_data : 8'h00;
            end

            if (wait_error) begin
                pready <= 1'b1;
                pslverr <= 1'b1;
                prdata <= 8'h00;
            end

            if (wait_done) begin
                pready <= 1'b1;
                prdata <= acknowledge_read_data;
            end
        end
    end

    // REQUEST

    logic request_next;

    // A new request waits until the previous acknowledge is seen low, and the request
    // falls as soon as the acknowledge is seen or the core enters reset.
    assign request_next = (start_core | (pending & ~pready)) & ~core_reset_seen & ~acknowledge_seen
                          & request_allowed;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            request <= 1'b0;
        end else begin
            request <= request_next;
        end
    end

    // No reset here: the core may still take a request for up to three of its cycles after
    // an APB or core reset cuts it, and must then see the same address and data. They load
    // only as a request rises, while the bus holds the transfer's address and data.
    always_ff @(posedge clock) begin
        if (request_next && !request) begin
            request_address <= paddr;
            request_write <= pwrite;
            request_write_data <= pwdata;
        end
    end

    // FIFO POP

    // Flips when the read of the FIFO's last byte completes; only the core reset clears it.
    always_ff @(posedge clock or negedge core_reset_for_apb_n) begin
        if (!core_reset_for_apb_n) begin
            pop_toggle <= 1'b0;
        end else if (completing && !pslverr && !pwrite && paddr == FIFO_LAST_BYTE) begin
            pop_toggle <= ~pop_toggle;
        end
    end

    // INTERRUPT

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            irq_enable <= 7'd0;
        end else if (completing && pwrite && paddr == 10'h005) begin
            irq_enable <= pwdata[6:0];
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(interrupt_status & irq_enable);
        end
    end

endmodule
