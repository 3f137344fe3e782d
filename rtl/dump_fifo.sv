// Dump FIFO control with a prefetched head entry and the host holding register.
module dump_fifo (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,

    // PUSH
    input  logic        push_valid,
    input  logic [31:0] push_data,
    output logic        push_taken,

    // HOST
    input  logic        fetch,
    input  logic        pop,
    output logic [31:0] holding,
    output logic [9:0]  count,
    output logic        overflow_event,

    // RAM PORT
    output logic        ram_enable,
    output logic        ram_write_enable,
    output logic        ram_read_enable,
    output logic [8:0]  ram_address,
    output logic [31:0] ram_write_data,
    input  logic [31:0] ram_read_data
);

    localparam logic [9:0] CAPACITY = 10'd512;

    logic [9:0]  stored_count;        // entries in the RAM
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic        head_valid;
    logic [31:0] head_data;
    logic        refill_reading;      // macro read in progress
    logic        refill_arriving;     // read data at the wrapper output
    logic        holding_from_fifo;
    logic        fetch_pending;
    logic        pop_pending;

    // REFILL OF THE HEAD
    logic refill_busy;
    logic refill_issue;

    assign refill_busy = refill_reading || refill_arriving;
    assign refill_issue = !head_valid && !refill_busy && stored_count != 10'd0;

    // PUSH
    // A refill takes the RAM port first, and the pusher waits a cycle.
    logic full;
    logic push_drop;
    logic push_bypass;
    logic push_store;

    assign full = count == CAPACITY;
    assign push_drop = push_valid && full;
    assign push_bypass = push_valid && !full && !head_valid && !refill_busy && stored_count == 10'd0;
    assign push_store = push_valid && !full && !push_bypass && !refill_issue;
    assign push_taken = push_drop || push_bypass || push_store;

    // HEAD AS THE HOST SEES IT
    logic        visible_valid;
    logic [31:0] visible_data;

    assign visible_valid = head_valid || refill_arriving;
    assign visible_data = head_valid ? head_data : ram_read_data;

    // FETCH AND POP
    // A fetch that finds the head still in a refill waits for it, and a pop behind it waits too.
    logic       pop_now;
    logic       fetch_lands;
    logic       pop_with_fetch;
    logic       remove_head;
    logic       fetch_new;
    logic [9:0] count_after_pop;
    logic       fetch_empty;
    logic       fetch_now;
    logic       fetch_wait;
    logic       holding_load;

    assign pop_now = pop && holding_from_fifo && !fetch_pending;
    assign fetch_lands = fetch_pending && visible_valid;
    assign pop_with_fetch = fetch_lands && (pop_pending || pop);
    assign remove_head = pop_now || pop_with_fetch;

    assign fetch_new = fetch && !fetch_pending;
    assign count_after_pop = count - 10'(pop_now);
    assign fetch_empty = fetch_new && count_after_pop == 10'd0;
    assign fetch_now = fetch_new && !fetch_empty && visible_valid && !pop_now;
    assign fetch_wait = fetch_new && !fetch_empty && !fetch_now;
    assign holding_load = fetch_empty || fetch_now || fetch_lands;

    // CONTROL STATE
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            count <= '0;
            stored_count <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            head_valid <= 1'b0;
            refill_reading <= 1'b0;
            refill_arriving <= 1'b0;
            holding_from_fifo <= 1'b0;
            fetch_pending <= 1'b0;
            pop_pending <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            count <= count + 10'(push_bypass || push_store) - 10'(remove_head);
            stored_count <= stored_count + 10'(push_store) - 10'(refill_issue);

            if (push_store) begin
                write_pointer <= write_pointer + 9'd1;
            end

            if (refill_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end

            refill_reading <= refill_issue;
            refill_arriving <= refill_reading;

            if (remove_head) begin
                head_valid <= 1'b0;
            end else if (refill_arriving || push_bypass) begin
                head_valid <= 1'b1;
            end

            if (holding_load) begin
                holding_from_fifo <= !fetch_empty && !pop_with_fetch;
            end else if (pop_now) begin
                holding_from_fifo <= 1'b0;
            end

            if (fetch_lands) begin
                fetch_pending <= 1'b0;
            end else if (fetch_wait) begin
                fetch_pending <= 1'b1;
            end

            if (fetch_lands) begin
                pop_pending <= 1'b0;
            end else if (pop && fetch_pending) begin
                pop_pending <= 1'b1;
            end

            overflow_event <= push_drop;
        end
    end

    // HEAD ENTRY
    logic head_clock;

    clock_gate u_gate_head (
        .clock       (clock),
        .enable      ((refill_arriving && !remove_head) || push_bypass),
        .test_enable (scan_enable),
        .gated_clock (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_data <= push_bypass ? push_data : ram_read_data;
    end

    // HOLDING REGISTER
    logic holding_clock;

    clock_gate u_gate_holding (
        .clock       (clock),
        .enable      (holding_load),
        .test_enable (scan_enable),
        .gated_clock (holding_clock)
    );

    always_ff @(posedge holding_clock or negedge reset_n) begin
        if (!reset_n) begin
            holding <= '0;
        end else begin
            holding <= fetch_empty ? 32'd0 : visible_data;
        end
    end

    // RAM PORT
    assign ram_enable = refill_issue || push_store;
    assign ram_write_enable = push_store;
    assign ram_read_enable = refill_issue;
    assign ram_address = refill_issue ? read_pointer : write_pointer;
    assign ram_write_data = push_data;

endmodule
