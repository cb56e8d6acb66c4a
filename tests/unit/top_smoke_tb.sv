// Smoke bench of the whole block: classes, order, malformed frames and intervals
`timescale 1ns / 1ps

module top_smoke_tb #(
    parameter int ENGINES = 2
);

    // clocks and resets
    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;

    always #3.125 clk = !clk;

    initial begin
        #7.3;
        forever #10 cfg_clk = !cfg_clk;
    end

    // ports
    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [47:0] in_data = '0;
    logic        in_start = 1'b0;
    logic        in_end = 1'b0;
    logic [31:0] in_desc = '0;
    logic        out_valid;
    logic        out_ready = 1'b1;
    logic [47:0] out_data;
    logic        out_start;
    logic        out_end;
    logic [15:0] out_verdict;
    logic        reg_req = 1'b0;
    logic        reg_ack;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [31:0] reg_rdata;
    logic [15:0] scan_out;

    colorado_fei #(
        .ENGINES(ENGINES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_start(in_start),
        .in_end(in_end),
        .in_desc(in_desc),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_start(out_start),
        .out_end(out_end),
        .out_verdict(out_verdict),
        .reg_req(reg_req),
        .reg_ack(reg_ack),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    int errors = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        $display("FAIL at cycle %0d: %s", cycle, text);
        errors++;
    endtask

    // GF(2^10) and the RS(544,514) encoder
    int exp_table [2048];
    int log_table [1024];
    int generator [31];

    function automatic int gf_mul(input int a, input int b);
        if (a == 0 || b == 0) begin
            return 0;
        end
        return exp_table[log_table[a] + log_table[b]];
    endfunction

    initial begin
        int value;
        value = 1;
        for (int i = 0; i < 1023; i++) begin
            exp_table[i] = value;
            exp_table[i + 1023] = value;
            log_table[value] = i;
            value = value << 1;
            if (value & 1024) begin
                value = value ^ 'h409;
            end
        end
        generator[0] = 1;
        for (int k = 1; k <= 30; k++) begin
            generator[k] = 0;
        end
        for (int j = 0; j < 30; j++) begin
            for (int k = 30; k >= 1; k--) begin
                generator[k] = generator[k - 1] ^ gf_mul(generator[k], exp_table[j]);
            end
            generator[0] = gf_mul(generator[0], exp_table[j]);
        end
    end

    // symbols by stream index; stream index 0 is the coefficient of x^543
    typedef int codeword_t [544];

    function automatic void encode(output codeword_t word);
        int parity [30];
        int feedback;
        for (int k = 0; k < 30; k++) begin
            parity[k] = 0;
        end
        for (int s = 0; s < 514; s++) begin
            word[s] = $urandom_range(1023);
            feedback = word[s] ^ parity[29];
            for (int k = 29; k >= 1; k--) begin
                parity[k] = parity[k - 1] ^ gf_mul(feedback, generator[k]);
            end
            parity[0] = gf_mul(feedback, generator[0]);
        end
        for (int s = 514; s < 544; s++) begin
            word[s] = parity[543 - s];
        end
    endfunction

    function automatic int syndrome(input codeword_t word, input int j);
        int sum;
        sum = 0;
        for (int s = 0; s < 544; s++) begin
            if (word[s] != 0) begin
                sum = sum ^ exp_table[(log_table[word[s]] + j * (543 - s)) % 1023];
            end
        end
        return sum;
    endfunction

    // expected requests, in arrival order
    typedef struct {
        int        tag;
        int        class_code;
        int        count;
        int        uncorrectable;
        int        parity_error;
        int        forced;
        codeword_t clean;
        codeword_t received;
    } request_t;

    request_t expected [$];
    int corrected_total = 0;
    int frame_errors_expected = 0;

    // input driver: words are offered at the falling edge and move at the rising one
    int input_gaps = 0;

    // The word stays offered after its transfer until the next call replaces
    // it at the falling edge, so a frame goes without bubbles; input_idle
    // withdraws it.
    task automatic send_word(input logic start, input logic last, input logic [31:0] desc, input logic [47:0] data);
        logic taken;
        @(negedge clk);
        while (input_gaps != 0 && $urandom_range(3) == 0) begin
            in_valid = 1'b0;
            @(negedge clk);
        end
        in_valid = 1'b1;
        in_start = start;
        in_end = last;
        in_desc = start ? desc : $urandom;
        in_data = data;
        taken = in_ready;
        @(posedge clk);
        while (!taken) begin
            @(negedge clk);
            taken = in_ready;
            @(posedge clk);
        end
    endtask

    task automatic input_idle();
        @(negedge clk);
        in_valid = 1'b0;
        in_start = 1'b0;
        in_end = 1'b0;
    endtask

    function automatic logic [11:0] entry_of(input int symbol, input logic marker);
        logic [11:0] entry;
        entry[9:0] = symbol[9:0];
        entry[10] = marker;
        entry[11] = ^{marker, symbol[9:0]};
        return entry;
    endfunction

    // frame of a request: errors corrupt the clean codeword, bad_entry flips a parity bit
    task automatic send_request(input int tag, input int class_code, input int count, input int error_count, input int bad_entry, input int forced);
        request_t request;
        int placed;
        int index;
        logic [31:0] desc;
        encode(request.clean);
        request.received = request.clean;
        placed = 0;
        while (placed < error_count) begin
            index = $urandom_range(543);
            if (request.received[index] == request.clean[index]) begin
                request.received[index] = request.clean[index] ^ $urandom_range(1, 1023);
                placed++;
            end
        end
        request.tag = tag;
        request.class_code = class_code;
        request.count = count;
        request.uncorrectable = error_count > 15;
        request.parity_error = bad_entry >= 0;
        request.forced = forced;
        expected.push_back(request);
        if (error_count <= 15) begin
            corrected_total += error_count;
        end
        desc = {16'h0, 8'(tag), 1'b0, 5'(count), 2'(class_code)};
        for (int w = 0; w < 136; w++) begin
            logic [47:0] data;
            for (int e = 0; e < 4; e++) begin
                data[12 * e +: 12] = entry_of(request.received[4 * w + e], $urandom_range(1));
                if (4 * w + e == bad_entry) begin
                    data[12 * e + 11] = !data[12 * e + 11];
                end
            end
            send_word(w == 0, w == 135, desc, data);
        end
        input_idle();
    endtask

    // a malformed frame of a given kind; no output is expected
    task automatic send_malformed(input int kind);
        logic [31:0] desc;
        desc = {16'h0, 8'hEE, 8'h00};
        case (kind)
            0: begin
                // stray word outside a frame
                send_word(1'b0, 1'b0, desc, 48'h0);
                frame_errors_expected += 1;
            end
            1: begin
                // early end
                for (int w = 0; w < 10; w++) begin
                    send_word(w == 0, w == 9, desc, 48'h0);
                end
                frame_errors_expected += 1;
            end
            2: begin
                // word 135 without end, then one stray word
                for (int w = 0; w < 137; w++) begin
                    send_word(w == 0, 1'b0, desc, 48'h0);
                end
                frame_errors_expected += 2;
            end
            3: begin
                // class 3
                desc[1:0] = 2'd3;
                for (int w = 0; w < 136; w++) begin
                    send_word(w == 0, w == 135, desc, 48'h0);
                end
                frame_errors_expected += 1;
            end
            default: begin
                // restart inside a frame; the restarted frame is cut early too
                for (int w = 0; w < 20; w++) begin
                    send_word(w == 0 || w == 12, w == 19, desc, 48'h0);
                end
                frame_errors_expected += 2;
            end
        endcase
        input_idle();
    endtask

    // register access on cfg_clk
    task automatic register_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
        @(negedge cfg_clk);
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        reg_req = 1'b1;
        while (!reg_ack) begin
            @(negedge cfg_clk);
        end
        rdata = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack) begin
            @(negedge cfg_clk);
        end
    endtask

    task automatic register_write(input logic [7:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        register_access(1'b1, addr, wdata, unused);
    endtask

    task automatic register_expect(input logic [7:0] addr, input logic [31:0] value, input string name);
        logic [31:0] rdata;
        register_access(1'b0, addr, 32'h0, rdata);
        if (rdata !== value) begin
            fail($sformatf("%s read %h, expected %h", name, rdata, value));
        end else begin
            $display("%s = %0d", name, rdata);
        end
    endtask

    // output monitor and frame checks
    int          backpressure = 0;
    int          received_frames = 0;
    int          word_count = 0;
    logic [47:0] frame [136];
    logic [15:0] frame_verdict;
    longint      start_cycle [$];
    int          start_class [$];
    logic        held_valid = 1'b0;
    logic [47:0] held_data;

    // what each frame carried, by tag, as "index:value" pairs in stream order
    string carried_symbols [int];
    string carried_markers [int];

    function automatic void record_carried(input request_t request);
        string symbols;
        string markers;
        symbols = "";
        markers = "";
        for (int s = 0; s < 544; s++) begin
            logic [11:0] entry;
            int difference;
            entry = frame[s / 4][12 * (s % 4) +: 12];
            difference = int'(entry[9:0]) ^ request.clean[s];
            if (difference != 0) begin
                symbols = {symbols, $sformatf("%0d:%0d ", s, difference)};
            end
            if (entry[10]) begin
                markers = {markers, $sformatf("%0d:%0d ", s, difference)};
            end
        end
        carried_symbols[request.tag] = symbols;
        carried_markers[request.tag] = markers;
    endfunction

    task automatic check_frame();
        request_t request;
        int markers;
        int redraws;
        logic [15:0] verdict;
        if (expected.size() == 0) begin
            fail("output frame with no request left");
            return;
        end
        request = expected.pop_front();
        markers = 0;
        for (int s = 0; s < 544; s++) begin
            logic [11:0] entry;
            int symbol;
            entry = frame[s / 4][12 * (s % 4) +: 12];
            symbol = int'(entry[9:0]);
            if (entry[11] != ^entry[10:0]) begin
                fail($sformatf("tag %0d: parity of entry %0d not regenerated", request.tag, s));
            end
            if (request.uncorrectable != 0) begin
                if (symbol != request.received[s] || entry[10]) begin
                    fail($sformatf("tag %0d: uncorrectable input changed at %0d", request.tag, s));
                end
            end else begin
                if (entry[10] != (symbol != request.clean[s])) begin
                    fail($sformatf("tag %0d: marker of entry %0d does not match the pattern", request.tag, s));
                end
                if (entry[10]) begin
                    markers++;
                end
            end
        end
        if (request.uncorrectable == 0) begin
            case (request.class_code)
                0, 1: begin
                    if (markers != 16) begin
                        fail($sformatf("tag %0d: %0d injected symbols, expected 16", request.tag, markers));
                    end
                end
                default: begin
                    if (request.count >= 17 && request.count <= 30 ? markers != request.count : (markers < 17 || markers > 30)) begin
                        fail($sformatf("tag %0d: %0d injected symbols for count %0d", request.tag, markers, request.count));
                    end
                end
            endcase
        end
        if (request.uncorrectable == 0) begin
            record_carried(request);
        end
        redraws = request.uncorrectable != 0 ? 0 : (request.forced > 15 ? 15 : request.forced);
        verdict[7:0] = 8'(request.tag);
        verdict[9:8] = 2'(request.class_code);
        verdict[10] = request.uncorrectable != 0;
        verdict[11] = request.parity_error != 0;
        verdict[12] = request.uncorrectable == 0 && request.forced >= 15;
        verdict[15:13] = redraws > 7 ? 3'd7 : 3'(redraws);
        if (frame_verdict !== verdict) begin
            fail($sformatf("tag %0d: verdict %h, expected %h", request.tag, frame_verdict, verdict));
        end
        received_frames++;
    endtask

    always @(negedge clk) begin
        logic ready;
        if (!rst_n) begin
            word_count = 0;
        end
        ready = (backpressure == 0) || ($urandom_range(2) != 0);
        if (held_valid && out_valid && out_data !== held_data) begin
            fail("out_data changed while held");
        end
        held_valid = out_valid && !ready;
        held_data = out_data;
        out_ready = ready;
        if (out_valid && ready) begin
            if (out_start) begin
                word_count = 0;
                frame_verdict = out_verdict;
                start_cycle.push_back(cycle);
                start_class.push_back(int'(out_verdict[9:8]));
            end else if (out_verdict != 16'd0) begin
                fail("verdict on a word other than the start word");
            end
            if (word_count < 136) begin
                frame[word_count] = out_data;
            end
            word_count++;
            if (out_end) begin
                if (word_count != 136) begin
                    fail($sformatf("output frame of %0d words", word_count));
                end
                check_frame();
            end
        end
    end

    // reset checks, from the first edge in reset
    always @(posedge clk) begin
        if (!rst_n && (in_ready || out_valid)) begin
            fail("in_ready or out_valid high in reset");
        end
    end

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while (expected.size() != 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (expected.size() != 0) begin
            fail($sformatf("%0d requests still missing", expected.size()));
            expected.delete();
        end
    endtask

    // mean start-to-start interval of the last frames, skipping the first four
    function automatic real mean_interval(input int first, input int last);
        return real'(start_cycle[last] - start_cycle[first + 4]) / real'(last - first - 4);
    endfunction

    // SEED timing trials
    localparam logic [31:0] FIRST_SEED = 32'h12345679;
    localparam logic [31:0] SECOND_SEED = 32'h2468ACE1;

    string model_patterns [string];
    int    model_counts [string];
    string expect_labels [] = '{"late.x", "late.y", "early.x", "early.y"};
    string draw_labels [] = '{"S1.1", "S1.2", "S2.1", "S2.2"};
    int    seed_offsets [] = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24};
    int    busy_offsets [] = '{-1, 0, 1, 2};
    string trial_lines [$];

    // The bench cannot run these trials without the model's patterns, so a
    // missing or short file ends the run at once.
    initial begin
        string path;
        string label;
        string pairs;
        string problem;
        int file;
        int count;
        int index;
        int value;
        problem = "";
        if (!$value$plusargs("seed_patterns=%s", path)) begin
            problem = "no +seed_patterns file given";
        end else begin
            file = $fopen(path, "r");
            if (file == 0) begin
                problem = {"seed pattern file ", path, " missing"};
            end else begin
                while (problem == "" && $fscanf(file, "%s %d", label, count) == 2) begin
                    pairs = "";
                    for (int i = 0; i < count; i++) begin
                        if ($fscanf(file, "%d %d", index, value) != 2) begin
                            problem = {"seed pattern ", label, " cut short"};
                            break;
                        end
                        pairs = {pairs, $sformatf("%0d:%0d ", index, value)};
                    end
                    model_patterns[label] = pairs;
                    model_counts[label] = count;
                end
                if (problem == "" && !$feof(file)) begin
                    problem = {"unparsed text in ", path};
                end
                $fclose(file);
            end
        end
        foreach (expect_labels[n]) begin
            if (problem == "" && (!model_counts.exists(expect_labels[n]) || model_counts[expect_labels[n]] != 16)) begin
                problem = {"seed pattern ", expect_labels[n], " missing or not of 16 symbols"};
            end
        end
        foreach (draw_labels[n]) begin
            if (problem == "" && (!model_counts.exists(draw_labels[n]) || model_counts[draw_labels[n]] != 16)) begin
                problem = {"seed pattern ", draw_labels[n], " missing or not of 16 symbols"};
            end
        end
        if (problem != "") begin
            $display("FAIL: %s", problem);
            $display("SMOKE FAIL (seed patterns)");
            $finish;
        end
    end

    // Edge counts at the ports. The plan below counts clk edges by time, which
    // only holds while no edge of one clock meets an edge of the other.
    longint  clk_edges = 0;
    longint  cfg_edges = 0;
    realtime clk_edge_time = -1.0;
    realtime cfg_edge_time = -1.0;
    logic    edges_met = 1'b0;
    longint  last_word_edge = -10;
    longint  take_clk_edge = 0;
    longint  take_cfg_edge = 0;
    longint  ack_cfg_edge = 0;
    logic    req_sampled = 1'b0;
    logic    ack_sampled = 1'b0;
    logic    selector_ready_at_register = 1'b0;
    int      redraw_jobs = 0;

    always @(posedge clk or negedge clk) begin
        clk_edge_time = $realtime;
        if (clk_edge_time == cfg_edge_time && !edges_met) begin
            edges_met = 1'b1;
            fail("clk and cfg_clk edges coincide");
        end
    end

    always @(posedge cfg_clk or negedge cfg_clk) begin
        cfg_edge_time = $realtime;
        if (clk_edge_time == cfg_edge_time && !edges_met) begin
            edges_met = 1'b1;
            fail("clk and cfg_clk edges coincide");
        end
    end

    // The two probes of the selector only confirm that the busy trials found
    // it at work. The seeds themselves are judged at the ports.
    always @(posedge clk) begin
        clk_edges++;
        if (in_valid && in_ready && in_end) begin
            last_word_edge = clk_edges;
        end
        if (clk_edges == last_word_edge + 2) begin
            selector_ready_at_register = dut.job_ready;
        end
        if (dut.job_valid && dut.job_ready && dut.job_redraw) begin
            redraw_jobs++;
        end
    end

    always @(posedge cfg_clk) begin
        cfg_edges++;
        if (reg_req && !req_sampled) begin
            take_clk_edge = clk_edges;
            take_cfg_edge = cfg_edges;
        end
        if (reg_ack && !ack_sampled) begin
            ack_cfg_edge = cfg_edges;
        end
        req_sampled = reg_req;
        ack_sampled = reg_ack;
    end

    // clk rises at 3.125 ns and every 6.25 ns after
    function automatic longint clk_edges_at(input realtime at);
        return longint'($floor((at - 3.125) / 6.25)) + 1;
    endfunction

    // words 0 to 134 of a flagged request over a clean codeword; word 135 is returned
    task automatic send_frame_head(input int tag, output logic [47:0] last_data);
        request_t request;
        logic [31:0] desc;
        encode(request.clean);
        request.received = request.clean;
        request.tag = tag;
        request.class_code = 0;
        request.count = 0;
        request.uncorrectable = 0;
        request.parity_error = 0;
        request.forced = 0;
        expected.push_back(request);
        desc = {16'h0, 8'(tag), 8'h00};
        for (int w = 0; w < 136; w++) begin
            logic [47:0] data;
            for (int e = 0; e < 4; e++) begin
                data[12 * e +: 12] = entry_of(request.clean[4 * w + e], $urandom_range(1));
            end
            if (w < 135) begin
                send_word(w == 0, 1'b0, desc, data);
            end else begin
                last_data = data;
            end
        end
        input_idle();
    endtask

    function automatic string draw_name(input string carried);
        foreach (draw_labels[n]) begin
            if (model_patterns[draw_labels[n]] == carried) begin
                return draw_labels[n];
            end
        end
        return carried == "" ? "nothing" : "no model draw";
    endfunction

    // X's last word at edge L, the second SEED write's access edge at L + offset
    task automatic seed_trial(input int offset, input int tag, input logic busy);
        logic [47:0] last_data;
        longint access_edge;
        longint planned_last;
        longint measured_access;
        longint measured_last;
        int lead;
        int redraws_before;
        int waited;
        int errors_before;
        string expected_x;
        string expected_y;
        string carried_x;
        string carried_y;
        string outcome;

        carried_symbols.delete();
        carried_markers.delete();
        errors_before = errors;

        // older miscorrect request, its first check forced to disagree
        if (busy) begin
            register_write(8'h10, 32'd1);
            redraws_before = redraw_jobs;
            send_request(tag + 2, 1, 0, 0, -1, 1);
        end

        register_write(8'h0C, FIRST_SEED);
        send_frame_head(tag, last_data);

        if (busy) begin
            waited = 0;
            while (redraw_jobs == redraws_before && waited < 5000) begin
                @(posedge clk);
                waited++;
            end
            if (redraw_jobs == redraws_before) begin
                fail($sformatf("seed trial %0d: the older request never redrew", offset));
            end
        end

        // With the port idle, the first cfg_clk rising edge after reg_req
        // rises takes the write, so we know E before either event happens.
        @(negedge cfg_clk);
        if (clk_edges_at($realtime) != clk_edges) begin
            fail($sformatf("seed trial %0d: clk edge %0d at %0t, counted %0d", offset, clk_edges_at($realtime), $realtime, clk_edges));
        end
        lead = 0;
        do begin
            lead++;
            access_edge = clk_edges_at($realtime + 20.0 * lead + 10.0) + 3;
        end while (access_edge - offset - clk_edges < 3);
        planned_last = access_edge - offset;
        selector_ready_at_register = 1'b1;

        fork
            begin
                repeat (lead) @(negedge cfg_clk);
                reg_write = 1'b1;
                reg_addr = 8'h0C;
                reg_wdata = SECOND_SEED;
                reg_req = 1'b1;
                while (!reg_ack) begin
                    @(negedge cfg_clk);
                end
                reg_req = 1'b0;
                while (reg_ack) begin
                    @(negedge cfg_clk);
                end
            end
            begin
                do begin
                    @(negedge clk);
                end while (clk_edges < planned_last - 1);
                in_valid = 1'b1;
                in_start = 1'b0;
                in_end = 1'b1;
                in_desc = $urandom;
                in_data = last_data;
                @(posedge clk);
                input_idle();
            end
        join

        // alignment as measured at the ports
        measured_access = take_clk_edge + 3;
        measured_last = last_word_edge;
        if (ack_cfg_edge - 1 - take_cfg_edge != 3) begin
            fail($sformatf("seed trial %0d: reg_ack rose %0d cfg_clk edges after the take, not 3", offset, ack_cfg_edge - 1 - take_cfg_edge));
        end
        if (measured_access != access_edge || measured_last != planned_last) begin
            fail($sformatf("seed trial %0d: E %0d and L %0d, planned %0d and %0d", offset, measured_access, measured_last, access_edge, planned_last));
        end
        if (measured_access - measured_last != offset) begin
            fail($sformatf("seed trial %0d: E - L is %0d", offset, measured_access - measured_last));
        end
        if (busy && selector_ready_at_register) begin
            fail($sformatf("seed trial %0d: selector idle when X was registered", offset));
        end

        repeat (200) @(posedge clk);
        send_request(tag + 1, 0, 0, 0, -1, 0);
        wait_drained(busy ? 20000 : 5000);

        // patterns against the model
        expected_x = model_patterns[offset >= 0 ? "late.x" : "early.x"];
        expected_y = model_patterns[offset >= 0 ? "late.y" : "early.y"];
        carried_x = carried_symbols.exists(tag) ? carried_symbols[tag] : "";
        carried_y = carried_symbols.exists(tag + 1) ? carried_symbols[tag + 1] : "";
        if (carried_x != expected_x || carried_markers[tag] != expected_x) begin
            fail($sformatf("seed trial %0d: X carried %s, expected %s", offset, draw_name(carried_x), draw_name(expected_x)));
        end
        if (carried_y != expected_y || carried_markers[tag + 1] != expected_y) begin
            fail($sformatf("seed trial %0d: Y carried %s, expected %s", offset, draw_name(carried_y), draw_name(expected_y)));
        end
        outcome = errors == errors_before ? "ok" : "FAILED";
        trial_lines.push_back($sformatf("SEED k=%0d selector %0s, E %0d, L %0d: X carried %0s, Y carried %0s, %0s",
                                        offset, busy ? "busy" : "idle", measured_access, measured_last,
                                        draw_name(carried_x), draw_name(carried_y), outcome));
    endtask

    int flagged_first;
    int miscorrect_first;
    real flagged_interval;
    real miscorrect_interval;
    logic [31:0] config_value;
    int engines;
    int run_length = 24;

    initial begin
        codeword_t check_word;
        encode(check_word);
        for (int j = 0; j < 30; j++) begin
            if (syndrome(check_word, j) != 0) begin
                fail("bench encoder gives a nonzero syndrome");
            end
        end

        // reset from X, with the outputs watched from the first edge
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (30) @(posedge clk);

        void'($value$plusargs("requests=%d", run_length));
        register_access(1'b0, 8'h08, 32'h0, config_value);
        engines = int'(config_value[1:0]);

        // every class, uncorrectable input and parity error, with input pauses
        input_gaps = 1;
        send_request(1, 0, 0, 3, -1, 0);
        send_request(2, 1, 0, 15, -1, 0);
        send_request(3, 2, 20, 0, -1, 0);
        send_malformed(0);
        send_request(4, 2, 0, 7, -1, 0);
        send_request(5, 0, 0, 20, -1, 0);
        send_malformed(1);
        send_request(6, 1, 0, 1, 100, 0);
        send_malformed(2);
        send_malformed(3);
        send_request(7, 2, 30, 2, -1, 0);
        send_malformed(4);
        send_request(8, 1, 17, 25, -1, 0);
        input_gaps = 0;
        wait_drained(40000);
        $display("classes: %0d frames out", received_frames);

        // forced disagreements on lone requests
        register_write(8'h10, 32'd3);
        send_request(20, 0, 0, 0, -1, 3);
        wait_drained(20000);
        register_write(8'h10, 32'd15);
        send_request(21, 1, 0, 0, -1, 15);
        wait_drained(200000);
        register_expect(8'h10, 32'd0, "CHECK_FORCE");

        // order: miscorrect requests followed by flagged ones, with backpressure;
        // the first check is forced, so its redraw meets younger drawn systems
        register_write(8'h10, 32'd1);
        backpressure = 1;
        for (int n = 0; n < 4; n++) begin
            send_request(30 + n, 1, 0, n, -1, n == 0 ? 1 : 0);
        end
        register_write(8'h0C, 32'h0);
        send_request(34, 0, 0, 0, -1, 0);
        send_request(35, 0, 0, 5, -1, 0);
        wait_drained(40000);
        backpressure = 0;

        // counters, read once the block is idle
        register_expect(8'h20, 32'(received_frames), "REQUESTS");
        register_expect(8'h24, 32'(corrected_total), "CORRECTED");
        register_expect(8'h28, 32'd19, "DISAGREEMENTS");
        register_expect(8'h2C, 32'd2, "UNCORRECTABLE");
        register_expect(8'h30, 32'd1, "PARITY_ERRORS");
        register_expect(8'h34, 32'(frame_errors_expected), "FRAME_ERRORS");
        register_expect(8'h04, 32'd0, "STATUS");

        // ENABLE cleared: no frame is taken until it is set again
        register_write(8'h00, 32'd0);
        repeat (50) begin
            @(negedge clk);
            if (in_ready) begin
                fail("in_ready high with ENABLE cleared");
            end
        end
        register_write(8'h00, 32'd1);

        // core reset with requests in flight and a frame cut halfway
        send_request(90, 1, 0, 2, -1, 0);
        send_request(91, 0, 0, 2, -1, 0);
        for (int w = 0; w < 70; w++) begin
            send_word(w == 0, 1'b0, 32'h0000_5C00, 48'h0);
        end
        input_idle();
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        expected.delete();
        rst_n = 1'b1;
        send_request(92, 2, 0, 4, -1, 0);
        send_request(93, 1, 0, 4, -1, 0);
        wait_drained(20000);
        register_expect(8'h20, 32'd2, "REQUESTS after reset");
        register_expect(8'h0C, 32'h1D872B41, "SEED after reset");

        // flagged and failure run
        flagged_first = start_cycle.size();
        for (int n = 0; n < run_length; n++) begin
            send_request(n, (n % 2) * 2, 0, n % 4, -1, 0);
        end
        wait_drained(400 * run_length);
        flagged_interval = mean_interval(flagged_first, start_cycle.size() - 1);

        // miscorrect run
        miscorrect_first = start_cycle.size();
        for (int n = 0; n < run_length; n++) begin
            send_request(n, 1, 0, n % 3, -1, 0);
        end
        wait_drained(1000 * run_length);
        miscorrect_interval = mean_interval(miscorrect_first, start_cycle.size() - 1);

        $display("FIGURE flagged_interval %0.1f", flagged_interval);
        $display("FIGURE miscorrect_interval %0.1f", miscorrect_interval);
        $display("FIGURE engines %0d", engines);
        if (flagged_interval > 272.0) begin
            fail("flagged interval above 272 cycles");
        end
        if (miscorrect_interval * real'(engines) > 936.0) begin
            fail("miscorrect interval above 935/ENGINES cycles");
        end

        // SEED written around the last word of a request, selector idle, then busy
        foreach (seed_offsets[n]) begin
            seed_trial(seed_offsets[n], 100 + 4 * n, 1'b0);
        end
        foreach (busy_offsets[n]) begin
            seed_trial(busy_offsets[n], 180 + 4 * n, 1'b1);
        end
        foreach (trial_lines[n]) begin
            $display("%s", trial_lines[n]);
        end

        if (errors == 0) begin
            $display("SMOKE PASS (%0d frames)", received_frames);
        end else begin
            $display("SMOKE FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #20ms;
        $display("SMOKE FAIL (watchdog)");
        $finish;
    end

endmodule
