// Column clock gates of the low-power solver engine (colorado_fei_lp), checked cycle by
// cycle against the bench's own account of the engine, and every solution against a
// Gauss-Jordan reference.
//
// The rule: the right-hand gate u_ring_gate opens when the released ring gate would,
// that is when a row is accepted (load_valid while idle or loading) or when solving
// outside the first normalize cycle; column gate j (g_column_gate[j].u_gate) opens
// when the right-hand gate does and, while solving, the step counter is at most j.
// scan_en opens every gate. Reset makes every column live again.
//
// Every cycle the bench samples the gate enables in the low phase, when the gates'
// latches are open, after its own inputs have settled, and the gated clocks in the
// high phase. The expectation comes from the bench's model of the sequencing (rows
// accepted, cycles since the last row, steps), advanced from what the bench drove;
// a second expectation is formed from dut.column and dut.first_normalize, and the
// model is compared with those registers too.
`timescale 1ns / 1ps

module solver_engine_gates_tb;

    localparam int SIZE = 30;               // unknowns = rows = steps = cycles a step
    localparam int GATES = SIZE + 1;        // column gates 0..29 and the right-hand gate
    localparam int RIGHT = SIZE;
    localparam int SOLVE_CYCLES = SIZE * SIZE;
    localparam int SOLVE_BOUND = 935;       // row 0 to done, bound for drain()
    localparam int ACK_HOLD = 1200;
    localparam int TIMEOUT = 100000;        // cycles
    localparam int SHOW = 12;               // mismatches printed in full
    localparam real HALF = 3.125;           // 160 MHz

    // GF(2^10), x^10 + x^3 + 1, by log and antilog tables built at time 0 with the
    // bit-serial product and checked against it. (Verilator 5.046 miscompiles a
    // square-and-multiply power written as a static class function or a non-inlined
    // one: it returns 1. Table look-ups have no loop to go wrong and stay small when
    // inlined into the unrolled loops of the class below.)
    logic [9:0] antilog_table [1023];
    int         log_table [1024];

    function automatic logic [9:0] serial_mul(input logic [9:0] a, input logic [9:0] b);
        logic [9:0] result;
        logic [9:0] shifted;
        result = '0;
        shifted = a;
        for (int i = 0; i < 10; i++) begin
            if (b[i]) begin
                result = result ^ shifted;
            end
            shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
        end
        return result;
    endfunction

    function automatic logic [9:0] field_mul(input logic [9:0] a, input logic [9:0] b);
        if (a == 10'd0 || b == 10'd0) begin
            return 10'd0;
        end
        return antilog_table[(log_table[a] + log_table[b]) % 1023];
    endfunction

    function automatic logic [9:0] field_power(input logic [9:0] a, input int exponent);
        if (a == 10'd0) begin
            return (exponent == 0) ? 10'd1 : 10'd0;
        end
        return antilog_table[(log_table[a] * (exponent % 1023)) % 1023];
    endfunction

    function automatic logic [9:0] field_inverse(input logic [9:0] a);
        return field_power(a, 1022);
    endfunction

    // returns the number of faults of the tables against the bit-serial product
    function automatic int build_field();
        logic [9:0] value;
        logic [9:0] b;
        int         faults;
        faults = 0;
        for (int v = 0; v < 1024; v++) begin
            log_table[v] = -1;
        end
        value = 10'd1;
        for (int k = 0; k < 1023; k++) begin
            if (log_table[value] != -1) begin
                faults++;       // alpha of order below 1023: not primitive
            end
            antilog_table[k] = value;
            log_table[value] = k;
            value = serial_mul(value, 10'h002);
        end
        if (value != 10'd1) begin
            faults++;
        end
        for (int a = 0; a < 1024; a++) begin
            b = 10'($urandom_range(1023, 0));
            if (field_mul(10'(a), b) !== serial_mul(10'(a), b)) begin
                faults++;
            end
            if (a != 0 && serial_mul(10'(a), field_inverse(10'(a))) !== 10'd1) begin
                faults++;
            end
            if (a < 64 && field_power(10'h003, a) !== ((a == 0) ? 10'd1 : serial_mul(field_power(10'h003, a - 1), 10'h003))) begin
                faults++;
            end
        end
        return faults;
    endfunction

    function automatic logic [9:0] field_nonzero();
        return 10'($urandom_range(1023, 1));
    endfunction

    // one system, its reference solution from Gauss-Jordan, and how it was built
    class linear_system;
        logic [9:0] matrix [SIZE][SIZE];
        logic [9:0] right [SIZE];
        logic [9:0] drawn [SIZE];       // x drawn for b = A x, when solution_drawn
        logic [9:0] reference [SIZE];   // x from the bench's Gauss-Jordan
        bit         solution_drawn;
        bit         unchecked;          // scan_en hit its solve: the solution is not judged
        string      kind;
        logic [2:0] request_context;

        // Vandermonde in 30 distinct powers of alpha, rows optionally scaled: every
        // leading minor is a Vandermonde determinant, so the system solves in order
        function void build_vandermonde(bit scale_rows, int below);
            int         exponents [SIZE];
            logic [9:0] beta;
            logic [9:0] scale;
            for (int i = 0; i < SIZE; i++) begin
                bit fresh;
                do begin
                    exponents[i] = $urandom_range(below - 1, 0);
                    fresh = 1;
                    for (int k = 0; k < i; k++) begin
                        if (exponents[k] == exponents[i]) begin
                            fresh = 0;
                        end
                    end
                end while (!fresh);
            end
            for (int i = 0; i < SIZE; i++) begin
                beta = field_power(10'h002, exponents[i]);
                for (int j = 0; j < SIZE; j++) begin
                    matrix[j][i] = field_power(beta, j);
                end
            end
            if (scale_rows) begin
                for (int j = 0; j < SIZE; j++) begin
                    scale = field_nonzero();
                    for (int i = 0; i < SIZE; i++) begin
                        matrix[j][i] = field_mul(matrix[j][i], scale);
                    end
                end
            end
        endfunction

        // A = L U, L unit lower, U upper with a nonzero diagonal: a dense random matrix
        // whose leading minors are all nonzero, so it too solves without a row swap
        function void build_lu();
            logic [9:0] lower [SIZE][SIZE];
            logic [9:0] upper [SIZE][SIZE];
            logic [9:0] sum;
            for (int j = 0; j < SIZE; j++) begin
                for (int i = 0; i < SIZE; i++) begin
                    lower[j][i] = (i < j) ? 10'($urandom_range(1023, 0)) : (i == j) ? 10'd1 : 10'd0;
                    upper[j][i] = (i > j) ? 10'($urandom_range(1023, 0)) : (i == j) ? field_nonzero() : 10'd0;
                end
            end
            for (int j = 0; j < SIZE; j++) begin
                for (int i = 0; i < SIZE; i++) begin
                    sum = '0;
                    for (int k = 0; k <= j && k <= i; k++) begin
                        sum = sum ^ field_mul(lower[j][k], upper[k][i]);
                    end
                    matrix[j][i] = sum;
                end
            end
        endfunction

        function void right_from_drawn_x();
            for (int i = 0; i < SIZE; i++) begin
                drawn[i] = 10'($urandom_range(1023, 0));
            end
            for (int j = 0; j < SIZE; j++) begin
                right[j] = '0;
                for (int i = 0; i < SIZE; i++) begin
                    right[j] = right[j] ^ field_mul(matrix[j][i], drawn[i]);
                end
            end
            solution_drawn = 1;
        endfunction

        // the selector's miscorrect kind: b_j = v beta^j, beta not among the columns'
        function void right_miscorrect();
            logic [9:0] beta;
            logic [9:0] value;
            bit         fresh;
            do begin
                beta = field_power(10'h002, $urandom_range(1022, 0));
                fresh = 1;
                for (int i = 0; i < SIZE; i++) begin
                    if (matrix[1][i] == beta) begin
                        fresh = 0;
                    end
                end
            end while (!fresh);
            value = field_nonzero();
            for (int j = 0; j < SIZE; j++) begin
                right[j] = field_mul(value, field_power(beta, j));
            end
            solution_drawn = 0;
        endfunction

        // Gauss-Jordan on [A | b] with the pivots taken in order, as the engine takes
        // them; returns 0 if a pivot is zero (a generator fault, the bench fails)
        function bit solve_reference();
            logic [9:0] work [SIZE][SIZE + 1];
            logic [9:0] scale;
            logic [9:0] f;
            for (int j = 0; j < SIZE; j++) begin
                for (int i = 0; i < SIZE; i++) begin
                    work[j][i] = matrix[j][i];
                end
                work[j][SIZE] = right[j];
            end
            for (int c = 0; c < SIZE; c++) begin
                if (work[c][c] == 10'd0) begin
                    return 0;
                end
                scale = field_inverse(work[c][c]);
                for (int i = 0; i <= SIZE; i++) begin
                    work[c][i] = field_mul(work[c][i], scale);
                end
                for (int r = 0; r < SIZE; r++) begin
                    if (r != c && work[r][c] != 10'd0) begin
                        f = work[r][c];
                        for (int i = 0; i <= SIZE; i++) begin
                            work[r][i] = work[r][i] ^ field_mul(f, work[c][i]);
                        end
                    end
                end
            end
            for (int i = 0; i < SIZE; i++) begin
                reference[i] = work[i][SIZE];
            end
            return 1;
        endfunction

        function logic [309:0] row(input int j);
            logic [309:0] packed_row;
            for (int i = 0; i < SIZE; i++) begin
                packed_row[10 * i +: 10] = matrix[j][i];
            end
            packed_row[300 +: 10] = right[j];
            return packed_row;
        endfunction

        // the engine's solution against the reference and against A x = b
        function int check(input logic [299:0] solution, input logic [2:0] context_out, input int now);
            logic [9:0] x [SIZE];
            logic [9:0] sum;
            int         faults;
            faults = 0;
            for (int i = 0; i < SIZE; i++) begin
                x[i] = solution[10 * i +: 10];
                if (x[i] !== reference[i]) begin
                    if (faults < 4) begin
                        $display("SOLUTION ERROR cycle %0d (%s system): x_%0d is %h, reference %h",
                                 now, kind, i, x[i], reference[i]);
                    end
                    faults++;
                end
                if (solution_drawn && reference[i] !== drawn[i]) begin
                    $display("BENCH ERROR: reference x_%0d %h differs from the drawn %h", i, reference[i], drawn[i]);
                    faults++;
                end
            end
            for (int j = 0; j < SIZE; j++) begin
                sum = '0;
                for (int i = 0; i < SIZE; i++) begin
                    sum = sum ^ field_mul(matrix[j][i], x[i]);
                end
                if (sum !== right[j]) begin
                    if (faults < 8) begin
                        $display("SOLUTION ERROR cycle %0d (%s system): row %0d of A x is %h, b is %h",
                                 now, kind, j, sum, right[j]);
                    end
                    faults++;
                end
            end
            if (context_out !== request_context) begin
                $display("SOLUTION ERROR cycle %0d: context %0d, expected %0d", now, context_out, request_context);
                faults++;
            end
            return faults;
        endfunction
    endclass

    logic         clk;
    logic         rst_n;
    logic         scan_en;
    logic         ready;
    logic         load_valid;
    logic [309:0] load_row;
    logic [2:0]   load_context;
    logic         done;
    logic [299:0] solution;
    logic [2:0]   done_context;
    logic         done_ack;

    solver_engine dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .ready(ready),
        .load_valid(load_valid),
        .load_row(load_row),
        .load_context(load_context),
        .done(done),
        .solution(solution),
        .done_context(done_context),
        .done_ack(done_ack)
    );

    // probes: gate i < 30 is g_column_gate[i].u_gate, gate 30 is u_ring_gate
    logic [GATES-1:0] gate_enable;
    logic [GATES-1:0] gate_test_enable;
    logic [GATES-1:0] gate_clk;
    logic [GATES-1:0] gate_in_clk;

    for (genvar j = 0; j < SIZE; j++) begin : g_probe
        assign gate_enable[j] = dut.g_column_gate[j].u_gate.enable;
        assign gate_test_enable[j] = dut.g_column_gate[j].u_gate.test_enable;
        assign gate_clk[j] = dut.g_column_gate[j].u_gate.gated_clk;
        assign gate_in_clk[j] = dut.g_column_gate[j].u_gate.clk;
    end
    assign gate_enable[RIGHT] = dut.u_ring_gate.enable;
    assign gate_test_enable[RIGHT] = dut.u_ring_gate.test_enable;
    assign gate_clk[RIGHT] = dut.u_ring_gate.gated_clk;
    assign gate_in_clk[RIGHT] = dut.u_ring_gate.clk;

    wire [4:0] dut_column = dut.column;
    wire [4:0] dut_step_cycle = dut.step_cycle;
    wire       dut_first_normalize = dut.first_normalize;

    initial begin
        clk = 1'b0;
        forever begin
            #(HALF) clk = ~clk;
        end
    end

    function automatic string gate_name(input int g);
        return (g == RIGHT) ? "u_ring_gate" : $sformatf("g_column_gate[%0d].u_gate", g);
    endfunction

    // ---------------------------------------------------------------- bench account
    typedef enum int {
        M_IDLE,
        M_LOAD,
        M_SOLVE,
        M_UNLOAD
    } mstate_t;

    mstate_t m_state;
    int      m_rows;
    int      m_solve_cycle;     // cycles since the cycle that accepted the last row, minus one
    bit      m_done;
    bit      reset_hit;

    int cycle;
    int gate_errors;
    int other_errors;
    int shown_errors;
    int first_gate_error_cycle;

    // figures
    int cycles_checked;
    int solve_cycles_checked;
    int enable_checks;
    int clock_checks;
    int scan_cycles;
    int reset_cycles;
    int checked;
    int skipped;
    int pushed;
    int lost;
    int resets_mid_solve;
    int resets_other;
    int normalize_cycles;
    int shut_in_solve [GATES];
    int open_in_solve [GATES];
    int steps_seen [SIZE];

    int gate_faults [GATES];
    int kinds [string];

    function automatic void gate_error(input int g, input string message);
        gate_errors++;
        gate_faults[g]++;
        if (first_gate_error_cycle < 0) begin
            first_gate_error_cycle = cycle;
        end
        if (shown_errors < SHOW) begin
            $display("GATE MISMATCH cycle %0d: %s", cycle, message);
            shown_errors++;
        end
    endfunction

    function automatic void other_error(input string kind, input string message);
        other_errors++;
        if (shown_errors < SHOW) begin
            $display("%s ERROR cycle %0d: %s", kind, cycle, message);
            shown_errors++;
        end
    endfunction

    always @(negedge rst_n) begin
        reset_hit = 1'b1;
    end

    function automatic string where();
        return $sformatf("state %s, step %0d, cycle %0d of the step, load_valid %b, scan_en %b, rst_n %b; dut.column %0d, dut.step_cycle %0d, dut.first_normalize %b",
                         m_state.name(), m_solve_cycle / SIZE, m_solve_cycle % SIZE, load_valid, scan_en, rst_n,
                         dut_column, dut_step_cycle, dut_first_normalize);
    endfunction

    // Checks in the low phase (2 ns after the fall, the bench drives at the fall),
    // then in the high phase (0.5 ns after the rise). Resets are only applied
    // before the first or after the second sample of a cycle.
    initial begin : monitor
        bit               loading;
        bit               solving;
        bit               first;
        int               step;
        bit               released;
        bit               released_dut;
        logic [GATES-1:0] expected;
        logic [GATES-1:0] expected_dut;
        logic [GATES-1:0] expected_clk;
        bit               copy;
        m_state = M_IDLE;
        m_rows = 0;
        m_solve_cycle = 0;
        m_done = 1'b0;
        forever begin
            @(negedge clk);
            #2;
            cycle++;
            if (reset_hit || !rst_n) begin
                m_state = M_IDLE;
                m_rows = 0;
                m_solve_cycle = 0;
                m_done = 1'b0;
                reset_hit = 1'b0;
            end

            loading = m_state == M_IDLE || m_state == M_LOAD;
            solving = m_state == M_SOLVE;
            first = solving && m_solve_cycle == 0;
            step = m_solve_cycle / SIZE;
            released = (load_valid && loading) || (solving && !first);
            released_dut = (load_valid && loading) || (solving && !dut_first_normalize);
            for (int j = 0; j < SIZE; j++) begin
                expected[j] = released && (!solving || step <= j);
                expected_dut[j] = released_dut && (!solving || int'(dut_column) <= j);
            end
            expected[RIGHT] = released;
            expected_dut[RIGHT] = released_dut;

            for (int g = 0; g < GATES; g++) begin
                if (gate_enable[g] !== expected[g]) begin
                    gate_error(g, $sformatf("%s enable %b, expected %b (%s)", gate_name(g), gate_enable[g], expected[g], where()));
                end
                if (gate_enable[g] !== expected_dut[g]) begin
                    gate_error(g, $sformatf("%s enable %b, expected %b from dut.column and dut.first_normalize (%s)",
                                         gate_name(g), gate_enable[g], expected_dut[g], where()));
                end
                if (gate_test_enable[g] !== scan_en) begin
                    gate_error(g, $sformatf("%s test_enable %b, scan_en %b", gate_name(g), gate_test_enable[g], scan_en));
                end
                if (gate_clk[g] !== 1'b0 || gate_in_clk[g] !== 1'b0) begin
                    gate_error(g, $sformatf("%s gated_clk %b and clk %b in the low phase of clk", gate_name(g), gate_clk[g], gate_in_clk[g]));
                end
                if (solving) begin
                    shut_in_solve[g] += !expected[g];
                    open_in_solve[g] += expected[g];
                end
            end
            enable_checks += 2 * GATES;

            // the bench's count against the engine's counters
            if (dut_first_normalize !== first) begin
                other_error("COUNTER", $sformatf("dut.first_normalize %b, expected %b (%s)", dut_first_normalize, first, where()));
            end
            if (solving && (dut_column !== 5'(step) || dut_step_cycle !== 5'(m_solve_cycle % SIZE))) begin
                other_error("COUNTER", $sformatf("dut.column %0d, dut.step_cycle %0d, expected %0d and %0d (%s)",
                                                 dut_column, dut_step_cycle, step, m_solve_cycle % SIZE, where()));
            end
            if (ready !== (m_state == M_IDLE)) begin
                other_error("PROTOCOL", $sformatf("ready %b, expected %b (%s)", ready, m_state == M_IDLE, where()));
            end
            if (done !== m_done) begin
                other_error("PROTOCOL", $sformatf("done %b, expected %b (%s)", done, m_done, where()));
            end

            cycles_checked++;
            if (solving) begin
                solve_cycles_checked++;
                steps_seen[step]++;
            end
            if (first) begin
                normalize_cycles++;
            end
            if (scan_en) begin
                scan_cycles++;
            end
            if (!rst_n) begin
                reset_cycles++;
            end
            expected_clk = expected | {GATES{scan_en}};

            // next cycle, from what the bench drives now
            if (rst_n) begin
                copy = m_state == M_UNLOAD && (!m_done || done_ack);
                case (m_state)
                    M_IDLE: begin
                        if (load_valid) begin
                            m_state = M_LOAD;
                            m_rows = 1;
                        end
                    end
                    M_LOAD: begin
                        if (load_valid) begin
                            m_rows++;
                            if (m_rows == SIZE) begin
                                m_state = M_SOLVE;
                                m_solve_cycle = 0;
                            end
                        end
                    end
                    M_SOLVE: begin
                        if (m_solve_cycle == SOLVE_CYCLES - 1) begin
                            m_state = M_UNLOAD;
                        end else begin
                            m_solve_cycle++;
                        end
                    end
                    default: begin
                        if (copy) begin
                            m_state = M_IDLE;
                        end
                    end
                endcase
                if (copy) begin
                    m_done = 1'b1;
                end else if (done_ack) begin
                    m_done = 1'b0;
                end
            end

            // the gated clocks in the high phase follow clk exactly when expected
            @(posedge clk);
            #0.5;
            for (int g = 0; g < GATES; g++) begin
                if (gate_clk[g] !== expected_clk[g]) begin
                    gate_error(g, $sformatf("%s gated_clk %b in the high phase of clk, expected %b (expected enable %b, scan_en %b)",
                                         gate_name(g), gate_clk[g], expected_clk[g], expected[g], scan_en));
                end
            end
            clock_checks += GATES;
        end
    end

    // ---------------------------------------------------------------- result side
    int  ack_delay_max;
    int  ack_delay;
    bit  hold_ack;
    int  shown_cycle;
    bit  done_before;
    bit  handshake_before;
    logic [299:0] solution_before;
    logic [2:0]   context_before;
    linear_system pending [$];

    always @(negedge clk) begin
        if (!rst_n) begin
            done_ack = 1'b0;
            done_before = 1'b0;
            handshake_before = 1'b0;
        end else begin
            if (done && (!done_before || handshake_before)) begin
                shown_cycle = cycle;
                ack_delay = $urandom_range(ack_delay_max, 0);
                if (pending.size() == 0) begin
                    other_error("PROTOCOL", "done without a system");
                end
            end
            if (done && done_before && !handshake_before &&
                (solution !== solution_before || done_context !== context_before)) begin
                other_error("PROTOCOL", "solution changed before its ack");
            end
            done_ack = done && !hold_ack && cycle - shown_cycle >= ack_delay;
            if (done && done_ack && pending.size() > 0) begin
                linear_system system;
                system = pending.pop_front();
                if (system.unchecked) begin
                    skipped++;
                end else begin
                    if (system.check(solution, done_context, cycle) != 0) begin
                        other_error("SOLUTION", $sformatf("wrong solution of a %s system", system.kind));
                    end
                    checked++;
                    kinds[system.kind]++;
                end
            end
            done_before = done;
            handshake_before = done && done_ack;
            solution_before = solution;
            context_before = done_context;
        end
    end

    // ---------------------------------------------------------------- stimulus
    function automatic linear_system random_system();
        linear_system system;
        system = new();
        case ($urandom_range(4, 0))
            0: begin
                system.build_vandermonde(1'b0, 1023);
                system.right_from_drawn_x();
                system.kind = "Vandermonde";
            end
            1: begin
                system.build_vandermonde(1'b1, 1023);
                system.right_from_drawn_x();
                system.kind = "scaled Vandermonde";
            end
            2: begin
                system.build_vandermonde(1'b0, 544);
                system.right_miscorrect();
                system.kind = "miscorrect";
            end
            default: begin
                system.build_lu();
                system.right_from_drawn_x();
                system.kind = "LU";
            end
        endcase
        system.request_context = 3'($urandom_range(7, 0));
        system.unchecked = 0;
        if (!system.solve_reference()) begin
            other_error("BENCH", $sformatf("%s system needs a row swap", system.kind));
        end
        return system;
    endfunction

    bit junk;   // drive load_valid at random while the engine solves or unloads

    task automatic idle_cycle();
        if (junk && (m_state == M_SOLVE || m_state == M_UNLOAD)) begin
            load_valid = 1'($urandom_range(1, 0));
            load_row = 310'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
            load_context = 3'($urandom_range(7, 0));
        end else begin
            load_valid = 1'b0;
        end
        @(negedge clk);
    endtask

    task automatic wait_ready();
        while (!ready) begin
            idle_cycle();
        end
    endtask

    // Rows 0..29, row 0 as soon as ready is seen, gaps of the given percentage
    // after that; with reset_row >= 0 a reset strikes before that row.
    task automatic send(input linear_system system, input int gap_percent, input int reset_row = -1);
        wait_ready();
        for (int j = 0; j < SIZE; j++) begin
            if (j > 0) begin
                while ($urandom_range(99, 0) < gap_percent) begin
                    load_valid = 1'b0;
                    load_row = ~system.row(j);
                    @(negedge clk);
                end
            end
            if (j == reset_row) begin
                load_valid = 1'b0;
                pulse_reset();
                return;
            end
            load_valid = 1'b1;
            load_row = system.row(j);
            load_context = (j == 0) ? system.request_context : 3'($urandom_range(7, 0));
            if (j == 0) begin
                pending.push_back(system);
                pushed++;
            end
            @(negedge clk);
        end
        load_valid = 1'b0;
    endtask

    // called at a fall of clk: rst_n goes low either in this low phase before the
    // bench's sample, or in the high phase after the rise; it is released at a fall
    task automatic pulse_reset();
        real offset;
        if ($urandom_range(1, 0)) begin
            offset = real'($urandom_range(150, 10)) / 100.0;
        end else begin
            @(posedge clk);
            offset = real'($urandom_range(250, 80)) / 100.0;
        end
        #(offset);
        rst_n = 1'b0;
        lost += pending.size();
        pending.delete();
        hold_ack = 1'b0;
        @(negedge clk);
        repeat ($urandom_range(2, 0)) begin
            load_valid = 1'($urandom_range(1, 0));
            @(negedge clk);
        end
        load_valid = 1'b0;
        rst_n = 1'b1;
        @(negedge clk);
    endtask

    task automatic wait_solve_cycle(input int target);
        while (!(m_state == M_SOLVE && m_solve_cycle == target)) begin
            idle_cycle();
        end
        load_valid = 1'b0;
    endtask

    task automatic drain();
        int start;
        start = cycle;
        while (pending.size() > 0 && cycle - start < 3 * SOLVE_BOUND + ACK_HOLD) begin
            idle_cycle();
        end
        load_valid = 1'b0;
        if (pending.size() > 0) begin
            other_error("PROTOCOL", $sformatf("%0d solutions missing", pending.size()));
            pending.delete();
        end
    endtask

    // scan_en high for some cycles, from a fall of clk
    task automatic scan_window(input int cycles);
        scan_en = 1'b1;
        repeat (cycles) @(negedge clk);
        scan_en = 1'b0;
    endtask

    initial begin : stimulus
        linear_system first;
        linear_system second;
        linear_system system;
        int           target;
        cycle = 0;
        gate_errors = 0;
        other_errors = 0;
        shown_errors = 0;
        if (build_field() != 0) begin
            other_error("BENCH", "GF(2^10) tables disagree with the bit-serial product");
        end
        first_gate_error_cycle = -1;
        ack_delay_max = 3;
        ack_delay = 0;
        hold_ack = 1'b0;
        junk = 1'b0;
        rst_n = 1'b0;
        scan_en = 1'b0;
        load_valid = 1'b0;
        load_row = '0;
        load_context = '0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // scan_en while idle: every gated clock follows clk, every enable is shut
        scan_window(8);
        repeat (2) @(negedge clk);

        // back to back: row 0 in the cycle ready returns, short acks, load_valid
        // toggling at random while the engine solves and unloads
        junk = 1'b1;
        for (int n = 0; n < 10; n++) begin
            send(random_system(), 0);
        end
        drain();

        // gaps between rows, slow acks
        ack_delay_max = 150;
        for (int n = 0; n < 5; n++) begin
            send(random_system(), 25);
        end
        drain();

        // ack held: the engine unloads the first, takes and solves the second and
        // waits with every gate shut until the first is acked
        ack_delay_max = 0;
        hold_ack = 1'b1;
        first = random_system();
        second = random_system();
        send(first, 0);
        while (!done) begin
            idle_cycle();
        end
        send(second, 0);
        repeat (ACK_HOLD) idle_cycle();
        if (pending.size() != 2) begin
            other_error("PROTOCOL", "held solutions lost");
        end
        hold_ack = 1'b0;
        drain();

        // reset in mid-solve, at step 0 (the first normalize cycle), at the last
        // cycle of the last step, and at random steps; then a checked solve each
        ack_delay_max = 3;
        for (int n = 0; n < 8; n++) begin
            system = random_system();
            send(system, (n % 2) * 20);
            case (n)
                0: target = 0;
                1: target = SOLVE_CYCLES - 1;
                2: target = SIZE;                  // first cycle of step 1
                3: target = 9 * SIZE + SIZE - 1;   // last cycle of step 9
                default: target = $urandom_range(SOLVE_CYCLES - 1, 1);
            endcase
            wait_solve_cycle(target);
            pulse_reset();
            resets_mid_solve++;
            send(random_system(), 0);
            drain();
        end

        // reset while loading, and while a solved system waits for its ack
        send(random_system(), 10, $urandom_range(SIZE - 1, 1));
        resets_other++;
        send(random_system(), 0);
        drain();
        hold_ack = 1'b1;
        send(random_system(), 0);
        while (!done) begin
            idle_cycle();
        end
        send(random_system(), 0);
        repeat ($urandom_range(SOLVE_CYCLES + 200, 10)) idle_cycle();
        pulse_reset();
        resets_other++;
        send(random_system(), 0);
        drain();

        // scan_en in mid-solve, with columns shut: the gated clocks follow clk (the
        // scan shifts spoil this solve, so its solution is not judged), then a solve
        first = random_system();
        first.unchecked = 1;
        send(first, 0);
        wait_solve_cycle($urandom_range(25, 5) * SIZE + $urandom_range(SIZE - 1, 0));
        scan_window(6);
        drain();
        send(random_system(), 0);
        drain();

        // back to back once more
        ack_delay_max = 0;
        for (int n = 0; n < 6; n++) begin
            send(random_system(), 0);
        end
        drain();
        repeat (4) idle_cycle();

        finish();
    end

    function automatic void finish();
        string figures;
        int    uncovered;
        // the run must have seen what it claims
        uncovered = 0;
        for (int g = 0; g < GATES; g++) begin
            if (open_in_solve[g] == 0 || (g < SIZE - 1 && shut_in_solve[g] <= normalize_cycles)) begin
                uncovered++;
            end
        end
        for (int k = 0; k < SIZE; k++) begin
            if (steps_seen[k] < SIZE) begin
                uncovered++;
            end
        end
        if (uncovered != 0 || scan_cycles == 0 || resets_mid_solve == 0 || checked == 0) begin
            other_error("COVERAGE", $sformatf("%0d gates or steps not seen open and shut, %0d scan cycles, %0d resets in mid-solve",
                                              uncovered, scan_cycles, resets_mid_solve));
        end
        if (checked + skipped + lost != pushed) begin
            other_error("PROTOCOL", $sformatf("%0d systems sent, %0d solutions taken and %0d lost to resets",
                                              pushed, checked + skipped, lost));
        end
        figures = $sformatf("%0d solutions checked (%0d not judged; %0d Vandermonde, %0d scaled Vandermonde, %0d miscorrect, %0d LU), %0d cycles checked (%0d solving, %0d first normalize, %0d scan, %0d in reset), %0d enable and %0d gated-clock checks on %0d gates, %0d resets in mid-solve and %0d elsewhere",
                            checked, skipped, kinds["Vandermonde"], kinds["scaled Vandermonde"], kinds["miscorrect"], kinds["LU"], cycles_checked, solve_cycles_checked, normalize_cycles, scan_cycles, reset_cycles,
                            enable_checks, clock_checks, GATES, resets_mid_solve, resets_other);
        if (gate_errors != 0 || other_errors != 0) begin
            string faulty;
            faulty = "";
            for (int g = 0; g < GATES; g++) begin
                if (gate_faults[g] != 0) begin
                    faulty = {faulty, $sformatf(" %s (%0d)", gate_name(g), gate_faults[g])};
                end
            end
            if (faulty != "") begin
                $display("gates with mismatches:%s", faulty);
            end
            $display("FAIL solver_engine_gates_tb: %0d gate mismatches (first at cycle %0d), %0d other errors; %s",
                     gate_errors, first_gate_error_cycle, other_errors, figures);
            $fatal(1, "solver_engine_gates_tb failed");
        end
        $display("PASS solver_engine_gates_tb: %s", figures);
        $finish;
    endfunction

    initial begin
        #(TIMEOUT * 2 * HALF);
        $display("FAIL solver_engine_gates_tb: watchdog, %0d cycles without the end (%0d gate mismatches, %0d other errors, %0d solutions checked)",
                 TIMEOUT, gate_errors, other_errors, checked);
        $fatal(1, "solver_engine_gates_tb timed out");
    end

endmodule
