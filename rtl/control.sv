// Request control.
// A request is known by its receive slot from registration until its final
// verdict, and by its send slot from its first pass 2 until it has left. The
// arrival queue holds the receive slots in registration order with three read
// points (first draw, pass 1, first pass 2), so those three grants follow
// arrival order by construction. Send slots are taken and released round
// robin, which makes output order equal to arrival order, and the age of a
// request that holds a send slot is its distance from the output pointer.
module control (
    input  logic         clk,
    input  logic         rst_n,

    // registration from the input port
    input  logic         register_valid,
    input  logic [2:0]   register_slot,
    input  logic [1:0]   register_class,
    input  logic [4:0]   register_count,
    input  logic [7:0]   register_tag,
    input  logic         register_parity,
    output logic [5:0]   slot_free,

    // register port
    input  logic         seed_write,
    input  logic [31:0]  seed_value,
    input  logic         check_force,
    output logic         check_event,
    output logic         ev_request,
    output logic [3:0]   ev_corrected,
    output logic         ev_disagree,
    output logic         ev_uncorrectable,
    output logic         ev_parity,
    output logic [3:0]   status_in_flight,

    // selector jobs
    output logic         job_valid,
    input  logic         job_ready,
    output logic [2:0]   job_slot,
    output logic [1:0]   job_class,
    output logic [4:0]   job_count,
    output logic         job_redraw,
    output logic         job_seed_valid,
    output logic [31:0]  job_seed,
    input  logic         pattern_done,
    input  logic [2:0]   pattern_done_slot,

    // decoder windows
    output logic         window_read_valid,
    output logic [2:0]   window_read_slot,
    output logic [7:0]   window_read_addr,
    output logic [6:0]   window_read_tag,

    // decoder results
    input  logic         dec_done,
    input  logic [3:0]   dec_context,
    input  logic         dec_fail,
    input  logic [3:0]   dec_count,

    // pass 1 write-back
    output logic         fix_start,
    output logic [2:0]   fix_slot,
    output logic [3:0]   fix_count,
    input  logic         fix_done,

    // injector
    output logic         fetch_valid,
    output logic [2:0]   fetch_slot,
    output logic         fetch_empty,
    output logic         fetch_take,
    input  logic         fetch_ready,
    output logic         check_start,
    output logic [2:0]   check_slot,
    output logic         check_compare,
    input  logic         check_done,
    input  logic [2:0]   check_done_slot,
    input  logic         check_agree,

    // output port
    output logic         send_start,
    output logic [1:0]   send_slot,
    output logic [15:0]  send_verdict,
    input  logic         send_done
);

    localparam int RX_SLOTS = 6;
    localparam int TX_SLOTS = 4;
    localparam logic [1:0] CLASS_MISCORRECT = 2'd1;
    localparam logic [7:0] LAST_WORD = 8'd135;
    localparam logic [3:0] CHECK_LIMIT = 4'd15;

    // request state by receive slot
    typedef struct packed {
        logic [1:0]  class_code;
        logic [4:0]  count;
        logic [7:0]  tag;
        logic        parity;
        logic        seeded;
        logic [31:0] seed;
    } request_t;

    request_t            request_q [RX_SLOTS];
    logic [RX_SLOTS-1:0] busy_q;
    logic [RX_SLOTS-1:0] drawn_q;
    logic [RX_SLOTS-1:0] pass1_done_q;
    logic [RX_SLOTS-1:0] uncorrectable_q;
    logic [RX_SLOTS-1:0][1:0] send_of_q;

    // arrival queue
    logic [2:0] queue_q [8];
    logic [3:0] queue_write_q;
    logic [3:0] queue_draw_q;
    logic [3:0] queue_pass1_q;
    logic [3:0] queue_pass2_q;

    // send slots
    typedef enum logic [2:0] {
        SEND_FREE,
        SEND_CHECK,
        SEND_REDRAW,
        SEND_DRAWING,
        SEND_READY,
        SEND_FINAL,
        SEND_OUT
    } send_state_t;

    send_state_t send_state_q [TX_SLOTS];
    logic [2:0]  send_rx_q [TX_SLOTS];
    logic [3:0]  send_checks_q [TX_SLOTS];
    logic [15:0] send_verdict_q [TX_SLOTS];
    logic [1:0]  send_alloc_q;
    logic [1:0]  send_out_q;
    logic        out_busy_q;

    logic [3:0]  in_flight_q;
    logic        seed_pending_q;
    logic [31:0] pending_seed_q;
    logic        seed_write_d1;

    // Slot numbers are three bits wide for six slots, so lookups go through
    // these selects rather than plain indexes that could run past the end.
    function automatic request_t request_of(input logic [2:0] slot);
        request_t found;
        found = '0;
        for (int r = 0; r < RX_SLOTS; r++) begin
            if (slot == 3'(r)) begin
                found = request_q[r];
            end
        end
        return found;
    endfunction

    function automatic logic flag_of(input logic [RX_SLOTS-1:0] flags, input logic [2:0] slot);
        return |(flags & (RX_SLOTS'(1) << slot));
    endfunction

    function automatic logic [1:0] send_of(input logic [RX_SLOTS-1:0][1:0] table_of, input logic [2:0] slot);
        logic [1:0] found;
        found = '0;
        for (int r = 0; r < RX_SLOTS; r++) begin
            if (slot == 3'(r)) begin
                found = table_of[r];
            end
        end
        return found;
    endfunction

    assign slot_free = ~busy_q;
    assign status_in_flight = in_flight_q;

    // selector job candidate: the oldest redraw, else the next first draw
    logic       redraw_found;
    logic [1:0] redraw_send;
    logic       first_draw_found;
    logic [2:0] first_draw_slot;

    always_comb begin
        redraw_found = 1'b0;
        redraw_send = '0;
        for (int k = TX_SLOTS - 1; k >= 0; k--) begin
            if (send_state_q[send_out_q + 2'(k)] == SEND_REDRAW) begin
                redraw_found = 1'b1;
                redraw_send = send_out_q + 2'(k);
            end
        end
        first_draw_found = queue_draw_q != queue_write_q;
        first_draw_slot = queue_q[queue_draw_q[2:0]];
    end

    logic       job_accept;
    logic [1:0] job_send_q;

    assign job_accept = job_valid && job_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_redraw <= 1'b0;
            job_send_q <= '0;
        end else if (job_accept) begin
            job_valid <= 1'b0;
        end else begin
            job_valid <= redraw_found || first_draw_found;
            job_redraw <= redraw_found;
            job_send_q <= redraw_send;
        end
    end

    always_ff @(posedge clk) begin
        if (!job_accept) begin
            if (redraw_found) begin
                job_slot <= send_rx_q[redraw_send];
                job_class <= request_of(send_rx_q[redraw_send]).class_code;
                job_count <= request_of(send_rx_q[redraw_send]).count;
                job_seed_valid <= 1'b0;
            end else begin
                job_slot <= first_draw_slot;
                job_class <= request_of(first_draw_slot).class_code;
                job_count <= request_of(first_draw_slot).count;
                job_seed_valid <= request_of(first_draw_slot).seeded;
            end
            job_seed <= request_of(first_draw_slot).seed;
        end
    end

    // pass 2 candidate: the oldest request waiting after a redraw, else the
    // head of the queue once it is drawn, corrected and a send slot is free
    logic       redo_found;
    logic [1:0] redo_send;
    logic [2:0] head_slot;
    logic       head_ready;

    always_comb begin
        redo_found = 1'b0;
        redo_send = '0;
        for (int k = TX_SLOTS - 1; k >= 0; k--) begin
            if (send_state_q[send_out_q + 2'(k)] == SEND_READY) begin
                redo_found = 1'b1;
                redo_send = send_out_q + 2'(k);
            end
        end
        head_slot = queue_q[queue_pass2_q[2:0]];
        head_ready = (queue_pass2_q != queue_write_q) && flag_of(drawn_q, head_slot) && flag_of(pass1_done_q, head_slot)
                  && (send_state_q[send_alloc_q] == SEND_FREE);
    end

    logic       pass2_valid_q;
    logic       pass2_first_q;
    logic [2:0] pass2_rx_q;
    logic [1:0] pass2_send_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass2_valid_q <= 1'b0;
            pass2_first_q <= 1'b0;
            pass2_rx_q <= '0;
            pass2_send_q <= '0;
        end else begin
            pass2_valid_q <= redo_found || head_ready;
            pass2_first_q <= !redo_found;
            pass2_rx_q <= redo_found ? send_rx_q[redo_send] : head_slot;
            pass2_send_q <= redo_found ? redo_send : send_alloc_q;
        end
    end

    assign fetch_valid = pass2_valid_q;
    assign fetch_slot = pass2_rx_q;
    assign fetch_empty = flag_of(uncorrectable_q, pass2_rx_q);

    // decoder windows: back to back, alternating when both passes wait
    logic       window_active_q;
    logic       last_pass2_q;
    logic       window_turn;
    logic       pass1_waiting;
    logic       pass2_waiting;
    logic       grant_pass1;
    logic       grant_pass2;
    logic [2:0] pass1_slot;

    assign window_turn = !window_active_q || (window_read_addr == LAST_WORD);
    assign pass1_waiting = queue_pass1_q != queue_write_q;
    assign pass2_waiting = pass2_valid_q && fetch_ready && (!pass2_first_q || !redo_found);
    assign pass1_slot = queue_q[queue_pass1_q[2:0]];
    assign grant_pass2 = window_turn && pass2_waiting && (!pass1_waiting || !last_pass2_q);
    assign grant_pass1 = window_turn && pass1_waiting && !grant_pass2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_active_q <= 1'b0;
            last_pass2_q <= 1'b0;
            window_read_addr <= '0;
            window_read_slot <= '0;
            window_read_tag <= '0;
            fetch_take <= 1'b0;
        end else begin
            fetch_take <= grant_pass2;
            if (grant_pass2) begin
                window_active_q <= 1'b1;
                last_pass2_q <= 1'b1;
                window_read_addr <= '0;
                window_read_slot <= pass2_rx_q;
                window_read_tag <= {pass2_send_q, pass2_rx_q, 1'b1, 1'b1};
            end else if (grant_pass1) begin
                window_active_q <= 1'b1;
                last_pass2_q <= 1'b0;
                window_read_addr <= '0;
                window_read_slot <= pass1_slot;
                window_read_tag <= {2'b00, pass1_slot, 1'b0, 1'b1};
            end else if (window_turn) begin
                window_active_q <= 1'b0;
            end else begin
                window_read_addr <= window_read_addr + 8'd1;
                window_read_tag[0] <= 1'b0;
            end
        end
    end

    assign window_read_valid = window_active_q;

    // check requests after pass 2
    logic       pass1_result;
    logic       pass2_result;
    logic [2:0] result_slot;

    assign result_slot = dec_context[2:0];
    assign pass1_result = dec_done && !dec_context[3];
    assign pass2_result = dec_done && dec_context[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_start <= 1'b0;
            fix_start <= 1'b0;
        end else begin
            check_start <= pass2_result && !flag_of(uncorrectable_q, result_slot);
            fix_start <= pass1_result && !dec_fail && (dec_count != 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (dec_done) begin
            check_slot <= result_slot;
            check_compare <= request_of(result_slot).class_code == CLASS_MISCORRECT;
            fix_slot <= result_slot;
            fix_count <= dec_count;
        end
    end

    // verdict of a check; CHECK_FORCE is sampled in the same cycle as check_event
    logic       checked;
    logic [1:0] checked_send;
    logic [2:0] checked_rx;
    logic       agreed;
    logic [3:0] checks_next;
    logic       skipped;
    logic [1:0] skipped_send;

    assign checked = check_done;
    assign checked_rx = check_done_slot;
    assign checked_send = send_of(send_of_q, check_done_slot);
    assign agreed = check_agree && !check_force;
    assign checks_next = send_checks_q[checked_send] + 4'd1;
    assign check_event = checked;

    // an uncorrectable input skips the check and is final after its copy
    assign skipped = pass2_result && flag_of(uncorrectable_q, result_slot);
    assign skipped_send = send_of(send_of_q, result_slot);

    function automatic logic [15:0] verdict_of(input logic [2:0] rx, input logic failed, input logic [3:0] checks);
        logic [2:0] redraws;
        redraws = (checks > 4'd7) ? 3'd7 : checks[2:0];
        return {redraws, failed, request_of(rx).parity, flag_of(uncorrectable_q, rx), request_of(rx).class_code, request_of(rx).tag};
    endfunction

    // output in send slot order
    logic begin_output;

    assign begin_output = !out_busy_q && !send_start && (send_state_q[send_out_q] == SEND_FINAL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_start <= 1'b0;
            send_slot <= '0;
            send_verdict <= '0;
            out_busy_q <= 1'b0;
        end else begin
            send_start <= begin_output;
            if (begin_output) begin
                send_slot <= send_out_q;
                send_verdict <= send_verdict_q[send_out_q];
                out_busy_q <= 1'b1;
            end else if (send_done) begin
                out_busy_q <= 1'b0;
            end
        end
    end

    // Seed attach. seed_write follows the write's edge by one cycle and
    // register_valid follows the last word's edge by two, so seed_write is
    // delayed once more: a request then takes the seed exactly when its last
    // word was accepted after the write's edge. The seed itself is held with
    // the flag, because SEED may be written again in the two edges before a
    // request stores it, and that write belongs to the next request.
    logic attach_seed;

    assign attach_seed = seed_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_write_d1 <= 1'b0;
            seed_pending_q <= 1'b0;
        end else begin
            seed_write_d1 <= seed_write;
            if (seed_write_d1) begin
                seed_pending_q <= 1'b1;
            end else if (register_valid) begin
                seed_pending_q <= 1'b0;
            end
        end
    end

    // SEED accesses are many clk cycles apart, so seed_value still holds the
    // write that raised seed_write_d1.
    always_ff @(posedge clk) begin
        if (seed_write_d1) begin
            pending_seed_q <= seed_value;
        end
    end

    // request and slot state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= '0;
            drawn_q <= '0;
            pass1_done_q <= '0;
            uncorrectable_q <= '0;
            queue_write_q <= '0;
            queue_draw_q <= '0;
            queue_pass1_q <= '0;
            queue_pass2_q <= '0;
            send_alloc_q <= '0;
            send_out_q <= '0;
            in_flight_q <= '0;
            for (int s = 0; s < TX_SLOTS; s++) begin
                send_state_q[s] <= SEND_FREE;
                send_rx_q[s] <= '0;
                send_checks_q[s] <= '0;
                send_verdict_q[s] <= '0;
            end
        end else begin
            // registration
            if (register_valid) begin
                busy_q[register_slot] <= 1'b1;
                drawn_q[register_slot] <= 1'b0;
                pass1_done_q[register_slot] <= 1'b0;
                uncorrectable_q[register_slot] <= 1'b0;
                queue_write_q <= queue_write_q + 4'd1;
            end

            // selector
            if (job_accept) begin
                if (job_redraw) begin
                    send_state_q[job_send_q] <= SEND_DRAWING;
                end else begin
                    queue_draw_q <= queue_draw_q + 4'd1;
                end
            end
            if (pattern_done) begin
                if (!flag_of(drawn_q, pattern_done_slot)) begin
                    drawn_q[pattern_done_slot] <= 1'b1;
                end else begin
                    send_state_q[send_of(send_of_q, pattern_done_slot)] <= SEND_READY;
                end
            end

            // windows
            if (grant_pass1) begin
                queue_pass1_q <= queue_pass1_q + 4'd1;
            end
            if (grant_pass2) begin
                send_state_q[pass2_send_q] <= SEND_CHECK;
                if (pass2_first_q) begin
                    queue_pass2_q <= queue_pass2_q + 4'd1;
                    send_alloc_q <= send_alloc_q + 2'd1;
                    send_rx_q[pass2_send_q] <= pass2_rx_q;
                    send_checks_q[pass2_send_q] <= '0;
                end
            end

            // pass 1 results
            if (pass1_result && dec_fail) begin
                uncorrectable_q[result_slot] <= 1'b1;
                pass1_done_q[result_slot] <= 1'b1;
            end
            if (pass1_result && !dec_fail && dec_count == 4'd0) begin
                pass1_done_q[result_slot] <= 1'b1;
            end
            if (fix_done) begin
                pass1_done_q[fix_slot] <= 1'b1;
            end

            // verdicts
            if (skipped) begin
                send_state_q[skipped_send] <= SEND_FINAL;
                send_verdict_q[skipped_send] <= verdict_of(result_slot, 1'b0, 4'd0);
                busy_q[result_slot] <= 1'b0;
            end
            if (checked) begin
                if (!agreed) begin
                    send_checks_q[checked_send] <= checks_next;
                end
                if (agreed || checks_next == CHECK_LIMIT) begin
                    send_state_q[checked_send] <= SEND_FINAL;
                    send_verdict_q[checked_send] <= verdict_of(checked_rx, !agreed, agreed ? send_checks_q[checked_send] : checks_next);
                    busy_q[checked_rx] <= 1'b0;
                end else begin
                    send_state_q[checked_send] <= SEND_REDRAW;
                end
            end

            // output
            if (begin_output) begin
                send_state_q[send_out_q] <= SEND_OUT;
            end
            if (send_done) begin
                send_state_q[send_out_q] <= SEND_FREE;
                send_out_q <= send_out_q + 2'd1;
            end

            in_flight_q <= in_flight_q + 4'(register_valid) - 4'(send_done);
        end
    end

    // per-slot fields that need no reset
    always_ff @(posedge clk) begin
        if (register_valid) begin
            queue_q[queue_write_q[2:0]] <= register_slot;
            request_q[register_slot] <= '{
                class_code: register_class,
                count: register_count,
                tag: register_tag,
                parity: register_parity,
                seeded: attach_seed,
                seed: pending_seed_q
            };
        end
        if (grant_pass2 && pass2_first_q) begin
            send_of_q[pass2_rx_q] <= pass2_send_q;
        end
    end

    // events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_request <= 1'b0;
            ev_parity <= 1'b0;
            ev_corrected <= '0;
            ev_uncorrectable <= 1'b0;
            ev_disagree <= 1'b0;
        end else begin
            ev_request <= register_valid;
            ev_parity <= register_valid && register_parity;
            ev_corrected <= (pass1_result && !dec_fail) ? dec_count : 4'd0;
            ev_uncorrectable <= pass1_result && dec_fail;
            ev_disagree <= checked && !agreed;
        end
    end

    // order checks on an arrival number that only the assertions use
    logic [4:0]          arrival_q;
    logic [4:0]          out_number_q;
    logic [RX_SLOTS-1:0][4:0] rx_number_q;
    logic [TX_SLOTS-1:0][4:0] send_number_q;
    logic [RX_SLOTS-1:0] holds_send_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_q <= '0;
            out_number_q <= '0;
            holds_send_q <= '0;
        end else begin
            if (register_valid) begin
                arrival_q <= arrival_q + 5'd1;
                holds_send_q[register_slot] <= 1'b0;
            end
            if (grant_pass2 && pass2_first_q) begin
                holds_send_q[pass2_rx_q] <= 1'b1;
            end
            if (begin_output) begin
                out_number_q <= out_number_q + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (register_valid) begin
            rx_number_q[register_slot] <= arrival_q;
        end
        if (grant_pass2 && pass2_first_q) begin
            for (int r = 0; r < RX_SLOTS; r++) begin
                if (pass2_rx_q == 3'(r)) begin
                    send_number_q[pass2_send_q] <= rx_number_q[r];
                end
            end
        end
    end

    function automatic logic older(input logic [4:0] first, input logic [4:0] second);
        logic [4:0] distance;
        distance = second - first;
        return (distance != 5'd0) && (distance < 5'd16);
    endfunction

    // no send slot is held by a request younger than one waiting without a slot
    for (genvar s = 0; s < TX_SLOTS; s++) begin : g_send_order
        for (genvar r = 0; r < RX_SLOTS; r++) begin : g_waiting
            assert property (@(posedge clk) disable iff (!rst_n)
                !(send_state_q[s] != SEND_FREE && busy_q[r] && !holds_send_q[r]) || older(send_number_q[s], rx_number_q[r]));
        end
    end

    // output leaves in arrival order
    assert property (@(posedge clk) disable iff (!rst_n)
        !begin_output || send_number_q[send_out_q] == out_number_q);

    // a first pass 2 takes a free send slot and overtakes no waiting redraw
    assert property (@(posedge clk) disable iff (!rst_n)
        !(grant_pass2 && pass2_first_q) || (send_state_q[pass2_send_q] == SEND_FREE && !redo_found));

endmodule
