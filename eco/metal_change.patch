diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -60,7 +60,9 @@
 
 Outside a frame, in_ready is high when the core is out of reset, ENABLE is 1
 and a receive slot is free. Inside a frame, in_ready stays high until the last
-word, except in a core reset. The source may lower in_valid between any two
+word, except in a core reset. ENABLE is 0 after a core reset, so no frame is
+taken until software writes it, which leaves time to set SEED and CHECK_FORCE
+before the first request. The source may lower in_valid between any two
 words, for any time, and a word that has not been taken may be withdrawn. A
 frame is registered as a request when its last word is accepted.
 
@@ -125,9 +127,10 @@
 =======  ==============  ====  ============  ==========================================================
 address  name            mode  reset         meaning
 =======  ==============  ====  ============  ==========================================================
-0x00     CONTROL         RW    0x00000001    bit 0 ENABLE: accept new frames
+0x00     CONTROL         RW    0x00000000    bit 0 ENABLE: accept new frames
 0x04     STATUS          RO                  bits 3:0 requests in flight, bit 8 an input frame is open
-0x08     CONFIG          RO    ENGINES       bits 1:0 the number of solver engines
+0x08     CONFIG          RO    0x00000102    bits 1:0 the number of solver engines (ENGINES, 2),
+                                             bits 15:8 REVISION, the metal revision (1)
 0x0C     SEED            RW    0x1D872B41    seed of the first-draw generator
 0x10     CHECK_FORCE     RW    0             bits 7:0: the next N checks disagree
 0x20     REQUESTS        RC    0             requests registered
@@ -154,7 +157,8 @@
 therefore sees neither the open frame (bit 8) nor its request.
 
 ENABLE takes effect between frames: a frame that is open when it is cleared
-completes, and requests in flight are still served.
+completes, and requests in flight are still served. rst_n clears ENABLE, and
+cfg_rst_n leaves it as it is.
 
 A write of zero to SEED stores 0x9E3779B9 in its place, because zero is the
 generators' stuck state. SEED reads back the stored value.
@@ -204,19 +208,21 @@
 =====================  ======================================================================================
 reset                  what it does alone
 =====================  ======================================================================================
-rst_n (core)           Clears every request, slot, engine, counter and register of the core to its reset value.
-                       in_ready and out_valid fall with rst_n, so no word moves at any clk edge of the reset,
-                       and stay low until the core leaves it, 18 clk cycles after rst_n rises at the earliest.
-                       A frame that was being sent or received is lost, and the next frame must begin with
-                       in_start. The register port keeps its outer state. An access that arrives during the
-                       reset waits for its end, and one in flight is either performed again after the reset
-                       or acknowledged as usual, depending on whether its acknowledge was sampled before rst_n
-                       fell (see the table above).
-cfg_rst_n (register)   Clears the outer side: reg_ack is low and reg_req is ignored until the reset ends. The core
-                       keeps running and streaming. An access in flight is either completed in the core with its
-                       own address and data, or not performed. After the reset the outer side starts no access
-                       until its synchronized acknowledge is low. A master that keeps reg_req high
-                       through the reset has that access performed again after it.
+rst_n (core)           Clears every request, slot, engine, counter and register of the core to its reset
+                       value. in_ready and out_valid fall with rst_n, so no word moves at any clk edge of the
+                       reset, and stay low until the core leaves it, 18 clk cycles after rst_n rises at the
+                       earliest. in_ready stays low after that until ENABLE is written. A frame that was being
+                       sent or received is lost, and the next frame must begin with in_start. The register
+                       port keeps its outer state. An access that arrives during the reset waits for its end,
+                       and one in flight is either performed again after the reset or acknowledged as usual,
+                       depending on whether its acknowledge was sampled before rst_n fell (see the table
+                       above).
+cfg_rst_n (register)   Clears the outer side: reg_ack is low and reg_req is ignored until the reset ends. The
+                       core keeps running and streaming, and its registers, ENABLE among them, keep their
+                       values. An access in flight is either completed in the core with its own address and
+                       data, or not performed. After the reset the outer side starts no access until its
+                       synchronized acknowledge is low. A master that keeps reg_req high through the reset
+                       has that access performed again after it.
 =====================  ======================================================================================
 
 Scan
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -25,6 +25,10 @@
 gives a core of 2616.48 x 1867.32 um (4.886 mm2) and a die of
 2636.64 x 1890.00 um (4.983 mm2).
 
+Release 1.1 changes two lines of the register port, in metal only. ENABLE
+resets to 0, and CONFIG reads a REVISION of 1 in bits 15:8, so software can
+tell the metal revision.
+
 The code
 --------
 
@@ -398,12 +402,17 @@
 had already seen acknowledged has been dropped before the core looks at
 requests again, and a completed access is never repeated.
 
+rst_n also clears ENABLE, so after a core reset the block takes no frame
+until software writes ENABLE. Software can set SEED and CHECK_FORCE first,
+and the first request then draws from the seed that it chose.
+
 cfg_rst_n resets the register port's outer side, with its release synchronized
-to cfg_clk by two flops. The core keeps running. An access in flight is either
-completed in the core or not started, never done in part, because the held
-address, write flag, write data and read data have no reset and load only
-while their side is idle. After cfg_rst_n ends, the outer side raises no new
-request until its synchronized acknowledge is low.
+to cfg_clk by two flops. The core keeps running, and ENABLE and the other
+registers keep their values. An access in flight is either completed in the
+core or not started, never done in part, because the held address, write flag,
+write data and read data have no reset and load only while their side is idle.
+After cfg_rst_n ends, the outer side raises no new request until its
+synchronized acknowledge is low.
 
 The two resets, and what each does alone, are specified with the ports in the
 interface document.
diff -ruN a/model/block.py b/model/block.py
--- a/model/block.py
+++ b/model/block.py
@@ -9,6 +9,7 @@
 ENTRY_BITS = 12
 MAX_DISAGREEMENTS = 15
 COUNTER_MAX = 0xFFFF
+REVISION = 1
 
 CONTROL = 0x00
 STATUS = 0x04
@@ -114,7 +115,7 @@
         self.reset()
 
     def reset(self):
-        self.enable = 1
+        self.enable = 0
         self.seed = draw.RESET_SEED
         self.pending_seed = None
         self.check_force = 0
@@ -267,7 +268,7 @@
         if address == STATUS:
             return 0x100 if self.frame_open else 0
         if address == CONFIG:
-            return self.engines & 3
+            return REVISION << 8 | self.engines & 3
         if address == SEED:
             return self.seed
         if address == CHECK_FORCE:
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -152,6 +152,7 @@
 
 def classes():
     case = Case("classes", 0x636C6173)
+    case.write(CONTROL, 1)
     for tag, input_errors in ((0x01, 0), (0x02, 15), (0x03, 7)):
         case.request(FLAGGED, tag, input_errors=input_errors)
     for tag, input_errors in ((0x11, 0), (0x12, 15), (0x13, 3), (0x14, 9), (0x15, 1)):
@@ -185,6 +186,7 @@
 
 def mixed():
     case = Case("mixed", 0x6D697865)
+    case.write(CONTROL, 1)
     for number in range(42):
         if number in (9, 30):
             case.request(number % 3, input_errors=20)
@@ -198,6 +200,7 @@
 
 def order():
     case = Case("order", 0x6F726465)
+    case.write(CONTROL, 1)
     for sequence in ((MISCORRECT,) * 4 + (FLAGGED,) * 2, (MISCORRECT,) * 2 + (FLAGGED,) * 4):
         for pattern_class in sequence:
             case.request(pattern_class)
@@ -210,6 +213,7 @@
 
 def errors():
     case = Case("errors", 0x6572726F)
+    case.write(CONTROL, 1)
 
     # stray words with no frame open
     for _ in range(3):
@@ -262,6 +266,7 @@
 
 def redraw():
     case = Case("redraw", 0x72656472)
+    case.write(CONTROL, 1)
     for force, count in ((1, 0), (8, 26), (15, 0), (16, 19)):
         for pattern_class in (FLAGGED, MISCORRECT, FAILURE):
             case.write(CHECK_FORCE, force)
@@ -301,6 +306,7 @@
     case = Case("seed", 0x73656564)
     case.write(SEED, 0)
     case.read(SEED)
+    case.write(CONTROL, 1)
     for pattern_class in (FLAGGED, MISCORRECT, FAILURE, MISCORRECT, FAILURE):
         case.request(pattern_class)
     case.read(SEED)
@@ -333,6 +339,7 @@
 
 def core_reset():
     case = Case("core_reset", 0x72657365)
+    case.write(CONTROL, 1)
     for pattern_class in (MISCORRECT, FLAGGED, FAILURE):
         case.request(pattern_class)
     case.read_counters()
@@ -346,6 +353,7 @@
     case.read(block.REQUESTS)
     case.read(SEED)
     case.read(block.FRAME_ERRORS)
+    case.write(CONTROL, 1)
     for pattern_class in (MISCORRECT, FLAGGED, FAILURE, MISCORRECT):
         case.request(pattern_class)
     case.read_counters()
@@ -361,6 +369,7 @@
     case.core_reset()
     case.read(CHECK_FORCE)
     case.read(SEED)
+    case.write(CONTROL, 1)
     case.request(FAILURE)
     case.request(MISCORRECT)
     case.read_counters()
@@ -369,6 +378,7 @@
     case.write(CONTROL, 0)
     case.core_reset()
     case.read(CONTROL)
+    case.write(CONTROL, 1)
     case.request(FLAGGED)
     case.read_counters()
     return case
@@ -433,6 +443,7 @@
 
 def workload():
     case = Case("workload", 0x776F726B)
+    case.write(CONTROL, 1)
     for number in range(28):
         case.request(FLAGGED if number % 2 else FAILURE, count=17 + number % 14)
     case.read_counters()
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -48,6 +48,7 @@
     localparam logic [31:0] SEED_RESET = 32'h1D872B41;
     localparam logic [31:0] SEED_FOR_ZERO = 32'h9E3779B9;
     localparam logic [1:0] ENGINE_COUNT = 2'(ENGINES);
+    localparam logic [7:0] REVISION = 8'd1;
 
     localparam int COUNTERS = 6;
     localparam int REQUESTS = 0;
@@ -148,7 +149,7 @@
         case (held_addr)
             ADDR_CONTROL: read_value = {31'd0, enable};
             ADDR_STATUS: read_value = {23'd0, status_frame_open, 4'd0, status_in_flight};
-            ADDR_CONFIG: read_value = {30'd0, ENGINE_COUNT};
+            ADDR_CONFIG: read_value = {16'd0, REVISION, 6'd0, ENGINE_COUNT};
             ADDR_SEED: read_value = seed_value;
             ADDR_CHECK_FORCE: read_value = {24'd0, force_count};
             ADDR_REQUESTS: read_value = {16'd0, count[REQUESTS]};
@@ -170,7 +171,7 @@
     // CONTROL
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            enable <= 1'b1;
+            enable <= 1'b0;
         end else if (write_access && held_addr == ADDR_CONTROL) begin
             enable <= held_wdata[0];
         end
diff -ruN a/scripts/design_json.py b/scripts/design_json.py
--- a/scripts/design_json.py
+++ b/scripts/design_json.py
@@ -26,7 +26,7 @@
 
 runs = [
     "+test=classes",
-    "+test=mixed",
+    "+test=enable +case=mixed",
     "+test=mixed +gaps=1 +seed=3",
     "+test=order",
     "+test=order +gaps=1 +seed=5",
diff -ruN a/tb/colorado_fei_tb.sv b/tb/colorado_fei_tb.sv
--- a/tb/colorado_fei_tb.sv
+++ b/tb/colorado_fei_tb.sv
@@ -16,6 +16,9 @@
     localparam int RACE_SPACINGS [2] = '{332, 340};
     localparam int RACE_PARTED = 365;
 
+    // Cycles that a frame waits at the input after a reset before ENABLE is written
+    localparam int ENABLE_HOLD = 400;
+
     localparam logic [7:0] ADDR_CONTROL = 8'h00;
     localparam logic [7:0] ADDR_STATUS = 8'h04;
     localparam logic [7:0] ADDR_CONFIG = 8'h08;
@@ -29,6 +32,9 @@
     localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h34;
 
     localparam logic [31:0] SEED_RESET = 32'h1D872B41;
+    localparam logic [7:0] REVISION = 8'd1;
+    localparam logic [1:0] ENGINES = 2'd2;
+    localparam logic [31:0] CONFIG_VALUE = {16'd0, REVISION, 6'd0, ENGINES};
     localparam real CFG_PERIOD = 20.0;
 
     typedef struct packed {
@@ -145,6 +151,12 @@
     real         last_clk_edge;
     real         last_cfg_edge;
     real         ack_rise_time;
+    real         accept_edge;
+    real         release_edge;
+    int          first_input;
+
+    // Set by rst_n and by a write of ENABLE = 0, cleared once a write of 1 is raised; 0 before any rst_n
+    logic        enable_off;
 
     // Output frames whose exact contents depend on timing, judged after they are in
     logic        loose_capture;
@@ -203,6 +215,24 @@
         return !rst_n || cycle < quiet_end;
     endfunction
 
+    // The case files are looked up in the tree that holds this file, so that
+    // a patched copy of the bench reads its own cases from the project's root.
+    function automatic string case_folder();
+        string source;
+        int    slashes;
+        source = `__FILE__;
+        slashes = 0;
+        for (int i = source.len() - 1; i >= 0; i--) begin
+            if (source[i] == "/") begin
+                slashes++;
+                if (slashes == 2) begin
+                    return {source.substr(0, i), "tests/cases/"};
+                end
+            end
+        end
+        return slashes == 1 ? "tests/cases/" : "../tests/cases/";
+    endfunction
+
     // Case file reader
     task automatic read_case();
         int          fd;
@@ -363,6 +393,10 @@
         ack_rise_time = $realtime;
     end
 
+    always @(negedge rst_n) begin
+        enable_off = 1'b1;
+    end
+
     always @(posedge cfg_clk) begin
         if (!cfg_rst_n) begin
             cfg_reset_edges <= cfg_reset_edges + 1;
@@ -469,9 +503,13 @@
             if (frame_open && !in_ready) begin
                 fail($sformatf("in_ready low inside an input frame (after %0d words)", frame_words));
             end
+            if (!frame_open && in_ready && enable_off) begin
+                fail("in_ready high outside a frame while ENABLE is 0");
+            end
             if (in_valid && in_ready) begin
                 last_progress = cycle;
                 input_words++;
+                accept_edge = $realtime + period_ns / 2.0;
                 if (in_start) begin
                     frame_open = 1'b1;
                     frame_words = 1;
@@ -554,8 +592,14 @@
         reg_addr = addr;
         reg_wdata = data;
         reg_req = 1'b1;
+        if (write && addr == ADDR_CONTROL && data[0]) begin
+            enable_off = 1'b0;
+        end
         wait_ack(1'b1, $sformatf("access to 0x%h", addr));
         value = reg_rdata;
+        if (write && addr == ADDR_CONTROL) begin
+            enable_off = !data[0];
+        end
         cfg_step();
         reg_req = 1'b0;
         wait_ack(1'b0, $sformatf("end of access to 0x%h", addr));
@@ -715,8 +759,9 @@
         clk_step();
     endtask
 
-    // A reserved-class frame waits at the input through a bench-made reset and
-    // must be taken once the core is out. It is dropped, so only FRAME_ERRORS moves.
+    // A reserved-class frame waits at the input through a bench-made reset. It
+    // must not be taken while ENABLE is 0 after the reset, and must be taken
+    // once ENABLE is written. It is dropped, so only FRAME_ERRORS moves.
     task automatic reset_with_waiting_frame();
         item_t       item;
         logic [31:0] status;
@@ -739,7 +784,7 @@
         quiet_end = cycle + RESET_CYCLES;
         core_release_time = $realtime;
         released = cycle;
-        wait_accept();
+        enable_hold_next_frame(item);
         $display("first input word taken %0d cycles after rst_n rose", cycle - released);
 
         for (int word = 1; word < FRAME_WORDS; word++) begin
@@ -802,6 +847,214 @@
         end
     endtask
 
+    // ENABLE after a reset
+    // A core reset from the bench, with the case's first word waiting at the
+    // input through it. The outputs start again from the case's first frame.
+    task automatic bench_core_reset(input logic with_cfg);
+        idle_input();
+        if (with_cfg) begin
+            acquire_port();
+        end
+        rst_n = 1'b0;
+        if (with_cfg) begin
+            cfg_rst_n = 1'b0;
+        end
+        out_count = 0;
+        output_words_in_frame = 0;
+        present_word(lines[first_input]);
+        core_release_time = 1.0e9;
+        repeat (8) clk_step();
+        rst_n = 1'b1;
+        quiet_end = cycle + RESET_CYCLES;
+        core_release_time = $realtime;
+        release_edge = last_clk_edge;
+        if (with_cfg) begin
+            cfg_step();
+            cfg_rst_n = 1'b1;
+            port_busy = 1'b0;
+        end
+    endtask
+
+    task automatic cfg_reset_alone(input logic [31:0] control, input string what);
+        acquire_port();
+        cfg_step();
+        cfg_rst_n = 1'b0;
+        repeat (3) cfg_step();
+        cfg_rst_n = 1'b1;
+        port_busy = 1'b0;
+        register_expect(ADDR_CONTROL, control, what);
+        $display("%s, read at cycle %0d", what, cycle);
+    endtask
+
+    // The request is taken at the next cfg_clk edge at the earliest and
+    // performed at the third clk edge after that one, so no word can be
+    // taken up to that edge.
+    task automatic timed_enable_write(output real access_bound, output real acknowledged);
+        real taken;
+        acquire_port();
+        cfg_step();
+        reg_write = 1'b1;
+        reg_addr = ADDR_CONTROL;
+        reg_wdata = 32'h1;
+        reg_req = 1'b1;
+        enable_off = 1'b0;
+        taken = last_cfg_edge + CFG_PERIOD;
+        access_bound = last_clk_edge + period_ns * ($ceil((taken - last_clk_edge) / period_ns) + 2.0);
+        wait_ack(1'b1, "ENABLE write after a reset");
+        acknowledged = ack_rise_time;
+        cfg_step();
+        reg_req = 1'b0;
+        wait_ack(1'b0, "ENABLE write after a reset");
+        idle_register_inputs();
+        port_busy = 1'b0;
+    endtask
+
+    // The first word of the case waits at the input from the reset on. With
+    // hold set it waits ENABLE_HOLD cycles while the registers are read,
+    // CONFIG is written and cfg_rst_n strikes alone; otherwise ENABLE is
+    // written in the first cfg_clk cycle after the reset. Either way the word
+    // must be taken once the write is performed and before it is acknowledged.
+    // A write that waits for the core reset crosses the request synchronizer
+    // once the core is out, so it is performed at the third clk edge after the
+    // core leaves reset at the earliest.
+    task automatic enable_after_reset(input logic hold, input string label);
+        real         access_bound;
+        real         acknowledged;
+        real         taken;
+        logic        written;
+        int          words_before;
+
+        words_before = input_words;
+        if (hold) begin
+            register_expect(ADDR_CONTROL, 32'h0, {label, ": CONTROL"});
+            register_expect(ADDR_STATUS, 32'h0, {label, ": STATUS"});
+            register_expect(ADDR_CONFIG, CONFIG_VALUE, {label, ": CONFIG"});
+            register_write(ADDR_CONFIG, 32'hFFFFFFFF);
+            register_expect(ADDR_CONFIG, CONFIG_VALUE, {label, ": CONFIG after a write of ones"});
+            register_write(ADDR_CONFIG, 32'h0);
+            register_expect(ADDR_CONFIG, CONFIG_VALUE, {label, ": CONFIG after a write of zero"});
+            cfg_reset_alone(32'h0, {label, ": CONTROL after cfg_rst_n alone"});
+            while (cycle < quiet_end + ENABLE_HOLD) begin
+                clk_step();
+            end
+            if (input_words != words_before) begin
+                fail($sformatf("%s: %0d words taken before ENABLE was written", label, input_words - words_before));
+            end
+        end
+
+        written = 1'b0;
+        fork
+            begin
+                timed_enable_write(access_bound, acknowledged);
+                written = 1'b1;
+            end
+        join_none
+        wait_accept();
+        taken = accept_edge;
+        idle_input();
+        while (!written) begin
+            clk_step();
+        end
+        if (access_bound < release_edge + period_ns * real'(RESET_CYCLES + 3)) begin
+            access_bound = release_edge + period_ns * real'(RESET_CYCLES + 3);
+        end
+        if (taken <= access_bound + 0.01) begin
+            fail($sformatf("%s: first word taken at %0.2f ns, before the ENABLE write could be performed (%0.2f ns at the earliest)",
+                           label, taken, access_bound));
+        end
+        if (taken > acknowledged) begin
+            fail($sformatf("%s: first word taken at %0.2f ns, after the ENABLE write was acknowledged at %0.2f ns",
+                           label, taken, acknowledged));
+        end
+        $display("%s: first word taken %0.2f ns after the reset, ENABLE write acknowledged after %0.2f ns",
+                 label, taken - core_release_time, acknowledged - core_release_time);
+    endtask
+
+    // The rest of the case's first frames after enable_after_reset. The core
+    // started again from the reset seed, so they give the case's first output
+    // frames. cfg_rst_n can strike alone inside one frame, and ENABLE can be
+    // cleared inside another.
+    task automatic replay_frames(input int frames, input int strike_frame, input int clear_frame, input string label);
+        item_t item;
+        int    frame;
+        int    word;
+        int    want;
+        logic  waiting;
+
+        frame = 0;
+        word = 0;
+        want = 0;
+        waiting = 1'b0;
+        // frame 0 is under way, its first word taken by enable_after_reset
+        for (int index = first_input + 1; index < lines.size(); index++) begin
+            item = lines[index];
+            if (item.kind == "O") begin
+                want++;
+                continue;
+            end
+            if (item.kind != "I") begin
+                break;
+            end
+            if (item.first) begin
+                if (frame + 1 == frames) begin
+                    break;
+                end
+                frame++;
+                word = 0;
+            end else begin
+                word++;
+            end
+            if (frame == strike_frame && word == 60) begin
+                fork
+                    cfg_reset_alone(32'h1, {label, ": CONTROL after cfg_rst_n alone with frames in flight"});
+                join_none
+            end
+            if (frame == clear_frame && word == 60) begin
+                enable_cleared_mid_frame();
+                waiting = 1'b1;
+            end
+            if (waiting && item.first) begin
+                enable_hold_next_frame(item);
+                waiting = 1'b0;
+            end else begin
+                send_word(item, 1'b0);
+            end
+        end
+        idle_input();
+        if (frame + 1 < frames) begin
+            fail($sformatf("%s: only %0d frames at the start of the case", label, frame + 1));
+        end
+        while (out_count < want) begin
+            clk_step();
+        end
+        while (port_busy) begin
+            clk_step();
+        end
+        register_expect(ADDR_REQUESTS, frame + 1, {label, ": REQUESTS counted from the reset"});
+        $display("%s: %0d frames again, %0d output words checked, done at cycle %0d", label, frame + 1, want, cycle);
+    endtask
+
+    // After the case: rst_n alone with ENABLE at 1, then both resets, then
+    // rst_n alone once more with the first word held off. The case's own
+    // output count is put back at the end, so any later word is unexpected.
+    task automatic enable_resets();
+        int case_outputs;
+        case_outputs = out_count;
+        bench_core_reset(1'b0);
+        enable_after_reset(1'b0, "rst_n alone");
+        replay_frames(5, 2, -1, "rst_n alone");
+
+        bench_core_reset(1'b1);
+        enable_after_reset(1'b0, "rst_n with cfg_rst_n");
+        replay_frames(2, -1, -1, "rst_n with cfg_rst_n");
+
+        bench_core_reset(1'b0);
+        enable_after_reset(1'b1, "rst_n alone, ENABLE held off");
+        replay_frames(3, -1, 1, "rst_n alone, ENABLE held off");
+        out_count = case_outputs;
+        clk_step();
+    endtask
+
     // Register port reset: one trial strikes cfg_rst_n at a given offset
     // after the request is raised. With hold set the master keeps its request
     // through the reset and must then see it completed.
@@ -1059,6 +1312,7 @@
     // surface afterwards.
     task automatic scan_mode_strike(input int frame, input int delay);
         idle_input();
+        register_write(ADDR_CONTROL, 32'h1);
         for (int w = 0; w < FRAME_WORDS; w++) begin
             send_word(lines[frame + w], 1'b0);
         end
@@ -1077,6 +1331,7 @@
 
         repeat (STRIKE_WAIT) clk_step();
         register_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS after rst_n in scan mode, %0d cycles after the last word", delay));
+        register_expect(ADDR_CONTROL, 32'h0, "CONTROL after rst_n in scan mode");
         register_expect(ADDR_REQUESTS, 32'h0, "REQUESTS after rst_n in scan mode");
         register_expect(ADDR_CORRECTED, 32'h0, "CORRECTED after rst_n in scan mode");
         register_expect(ADDR_DISAGREEMENTS, 32'h0, "DISAGREEMENTS after rst_n in scan mode");
@@ -1435,6 +1690,7 @@
         core_release_time = $realtime;
         repeat (RESET_CYCLES + 2) clk_step();
         register_write(ADDR_CHECK_FORCE, 32'd2);
+        register_write(ADDR_CONTROL, 32'h1);
 
         loose_words.delete();
         loose_starts.delete();
@@ -1520,6 +1776,7 @@
         logic [31:0] config_value;
         item_t       item;
         int          last_input;
+        int          walk_start;
         int          word_in_frame;
         logic        sweep_pending;
 
@@ -1548,6 +1805,9 @@
         last_clk_edge = 0.0;
         last_cfg_edge = 0.0;
         ack_rise_time = 0.0;
+        accept_edge = 0.0;
+        release_edge = 0.0;
+        enable_off = 1'b0;
         loose_capture = 1'b0;
         rst_n = 1'b1;
         cfg_rst_n = 1'b1;
@@ -1570,11 +1830,11 @@
             test_name = "classes";
         end
         case_name = test_name;
-        if (test_name == "cfg_reset") begin
+        if (test_name == "cfg_reset" || test_name == "enable") begin
             case_name = "mixed";
         end
         void'($value$plusargs("case=%s", case_name));
-        case_path = {"tests/cases/", case_name, ".txt"};
+        case_path = {case_folder(), case_name, ".txt"};
         void'($value$plusargs("case_file=%s", case_path));
         gaps_enabled = 0;
         void'($value$plusargs("gaps=%d", gaps_enabled));
@@ -1593,15 +1853,34 @@
         plan_resets();
         cycle_limit = 200000 + 6000 * longint'(frame_count);
         void'($value$plusargs("cycle_limit=%d", cycle_limit));
+        first_input = 0;
+        while (first_input < lines.size() - 1 && lines[first_input].kind != "I") begin
+            first_input++;
+        end
+
+        // The enable run starts with ENABLE written by the bench, so its case
+        // must open with that write and nothing else.
+        walk_start = 0;
+        if (test_name == "enable") begin
+            if (first_input != 1 || lines[0].kind != "W" || lines[0].addr != ADDR_CONTROL || !lines[0].word[0]) begin
+                fail($sformatf("case %s does not open with ENABLE written ahead of its first frame", case_path));
+                finish_run();
+            end
+            walk_start = first_input + 1;
+        end
 
         // Both resets, asserted on an edge of their own
         #1;
         rst_n = 1'b0;
         cfg_rst_n = 1'b0;
+        if (test_name == "enable") begin
+            present_word(lines[first_input]);
+        end
         repeat (8) clk_step();
         rst_n = 1'b1;
         quiet_end = cycle + RESET_CYCLES;
         core_release_time = $realtime;
+        release_edge = last_clk_edge;
         cfg_step();
         cfg_rst_n = 1'b1;
         clk_step();
@@ -1610,6 +1889,9 @@
             register_read(ADDR_CONFIG, config_value);
             clk_step();
         end
+        if (test_name == "enable") begin
+            enable_after_reset(1'b1, "rst_n with cfg_rst_n, ENABLE held off");
+        end
 
         // Bench-made timing of some runs
         last_input = -1;
@@ -1654,7 +1936,7 @@
         abandoned = 1'b0;
         enable_waiting = 1'b0;
         word_in_frame = 0;
-        for (int index = 0; index < lines.size(); index++) begin
+        for (int index = walk_start; index < lines.size(); index++) begin
             item = lines[index];
             if (abort_line.size() > reset_index && abort_line[reset_index] == index) begin
                 abandoned = 1'b1;
@@ -1735,6 +2017,9 @@
             reset_with_waiting_frame();
             scan_mode_strikes();
         end
+        if (test_name == "enable") begin
+            enable_resets();
+        end
         repeat (300) clk_step();
 
         $display("%0d input words, %0d of %0d output words, %0d register lines, %0d cycles",
diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -1,6 +1,7 @@
 `timescale 1ns/1ps
 
-// Four-state reset check of colorado_fei: no control output may be X or Z once both resets have acted
+// Four-state reset check of colorado_fei: no control output may be X or Z once both resets have acted,
+// and in_ready stays low because ENABLE resets to 0
 module four_state_tb;
 
     logic        clk;
@@ -63,6 +64,9 @@
             errors++;
             $error("%s: unknown control output: in_ready %b out_valid %b out_start %b out_end %b reg_ack %b scan_out %b",
                    when, in_ready, out_valid, out_start, out_end, reg_ack, scan_out);
+        end else if (in_ready !== 1'b0) begin
+            errors++;
+            $error("%s: in_ready high with ENABLE at its reset value", when);
         end
     endtask
 
@@ -91,7 +95,7 @@
         end
 
         if (errors == 0) begin
-            $display("four-state reset check passed: in_ready %b out_valid %b reg_ack %b", in_ready, out_valid, reg_ack);
+            $display("four-state reset check passed: in_ready %b (ENABLE 0 after reset) out_valid %b reg_ack %b", in_ready, out_valid, reg_ack);
         end
         $finish;
     end
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -8,7 +8,7 @@
 
 runs=(
     "+test=classes"
-    "+test=mixed"
+    "+test=enable +case=mixed"
     "+test=mixed +gaps=1 +seed=3"
     "+test=order"
     "+test=order +gaps=1 +seed=5"
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -46,8 +46,12 @@
 lone request before the next R line, because which checks are forced depends
 on timing when several requests are in flight.
 
-The expected CONFIG value assumes two solver engines. The model takes the
-number of engines as a parameter (``Block(engines=...)``).
+ENABLE is 0 after a core reset, so every case writes it before its first frame
+and again after each X before more frames follow.
+
+The expected CONFIG value (0x00000102) assumes two solver engines and a
+REVISION of 1. The model takes the number of engines as a parameter
+(``Block(engines=...)``).
 
 Cases
 -----
diff -ruN a/tests/cases/classes.txt b/tests/cases/classes.txt
--- a/tests/cases/classes.txt
+++ b/tests/cases/classes.txt
@@ -1,3 +1,4 @@
+W 00 00000001
 I 1 0 00000100 0a311cb2fba7
 I 0 0 00000000 05c01b37e3b7
 I 0 0 00000000 2c896999ab37
diff -ruN a/tests/cases/core_reset.txt b/tests/cases/core_reset.txt
--- a/tests/cases/core_reset.txt
+++ b/tests/cases/core_reset.txt
@@ -1,3 +1,4 @@
+W 00 00000001
 I 1 0 0000c201 8542a81a832b
 I 0 0 00000000 9c308b8b5978
 I 0 0 00000000 312b8a2c4bb6
@@ -2246,6 +2247,7 @@
 R 20 00000000
 R 0c 1d872b41
 R 34 00000000
+W 00 00000001
 I 1 0 0000b701 1b33f0838816
 I 0 0 00000000 9c60af8fdbe3
 I 0 0 00000000 9faa9696f3b8
@@ -4163,6 +4165,7 @@
 X
 R 10 00000000
 R 0c 1d872b41
+W 00 00000001
 I 1 0 00002202 09a37b82a9b8
 I 0 0 00000000 12c1792fb9a0
 I 0 0 00000000 93697433c8f8
@@ -4716,7 +4719,8 @@
 R 10 00000000
 W 00 00000000
 X
-R 00 00000001
+R 00 00000000
+W 00 00000001
 I 1 0 0000f300 31298810d2cd
 I 0 0 00000000 91b31d104885
 I 0 0 00000000 a2d953a30b3e
diff -ruN a/tests/cases/errors.txt b/tests/cases/errors.txt
--- a/tests/cases/errors.txt
+++ b/tests/cases/errors.txt
@@ -1,3 +1,4 @@
+W 00 00000001
 I 0 0 9d848af6 0b6b7f05a38d
 I 0 0 db44354e 55e372d945b5
 I 0 0 66d3ae7f fae8f79aa637
diff -ruN a/tests/cases/mixed.txt b/tests/cases/mixed.txt
--- a/tests/cases/mixed.txt
+++ b/tests/cases/mixed.txt
@@ -1,3 +1,4 @@
+W 00 00000001
 I 1 0 ecac7a01 8763359cf047
 I 0 0 e16bbe70 85b03a83d831
 I 0 0 8bafedfa 11fa050e7b37
diff -ruN a/tests/cases/order.txt b/tests/cases/order.txt
--- a/tests/cases/order.txt
+++ b/tests/cases/order.txt
@@ -1,3 +1,4 @@
+W 00 00000001
 I 1 0 0000a301 3a3ade9f02ad
 I 0 0 00000000 1efa81ba4191
 I 0 0 00000000 bcb0990c9102
diff -ruN a/tests/cases/redraw.txt b/tests/cases/redraw.txt
--- a/tests/cases/redraw.txt
+++ b/tests/cases/redraw.txt
@@ -1,3 +1,4 @@
+W 00 00000001
 W 10 00000001
 R 10 00000001
 I 1 0 0000ed00 1970bd8a2341
diff -ruN a/tests/cases/registers.txt b/tests/cases/registers.txt
--- a/tests/cases/registers.txt
+++ b/tests/cases/registers.txt
@@ -1,6 +1,6 @@
-R 00 00000001
+R 00 00000000
 R 04 00000000
-R 08 00000002
+R 08 00000102
 R 0c 1d872b41
 R 10 00000000
 R 20 00000000
@@ -21,7 +21,7 @@
 W 04 ffffffff
 R 04 00000000
 W 08 ffffffff
-R 08 00000002
+R 08 00000102
 W 0c ffffffff
 R 0c ffffffff
 W 0c 80000000
diff -ruN a/tests/cases/seed.txt b/tests/cases/seed.txt
--- a/tests/cases/seed.txt
+++ b/tests/cases/seed.txt
@@ -1,5 +1,6 @@
 W 0c 00000000
 R 0c 9e3779b9
+W 00 00000001
 I 1 0 0000a400 98d08e1589bd
 I 0 0 00000000 3449d4b389d8
 I 0 0 00000000 bf43b22e6011
diff -ruN a/tests/cases/workload.txt b/tests/cases/workload.txt
--- a/tests/cases/workload.txt
+++ b/tests/cases/workload.txt
@@ -1,3 +1,4 @@
+W 00 00000001
 I 1 0 0000f246 8a4a6fbb51c1
 I 0 0 00000000 1199c638d18c
 I 0 0 00000000 0f0289ac6055
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -206,6 +206,12 @@
 
 
 # block behaviour
+def enabled_block(engines=2):
+    model = block.Block(engines)
+    model.write(block.CONTROL, 1)
+    return model
+
+
 def send_request(model, source, desc, input_errors=0):
     words = block.frame_words(rs.apply(random_codeword(source), random_errors(source, input_errors)))
     outcome = None
@@ -216,7 +222,7 @@
 
 def test_output_frame_markers_and_parity():
     source = cases.Random(400)
-    model = block.Block()
+    model = enabled_block()
     outcome = send_request(model, source, block.descriptor(MISCORRECT, 0x5A), input_errors=4)
     assert outcome.verdict == 0x15A
     entries = [e for word in outcome.output for e in block.unpack_word(word)]
@@ -228,7 +234,7 @@
 
 def test_check_force_and_verdict():
     source = cases.Random(401)
-    model = block.Block()
+    model = enabled_block()
     model.write(block.CHECK_FORCE, 0x1FF)
     assert model.read(block.CHECK_FORCE) == 0xFF
     model.write(block.CHECK_FORCE, 20)
@@ -250,8 +256,8 @@
 
 def test_redraws_do_not_move_the_main_state():
     source = cases.Random(402)
-    forced = block.Block()
-    plain = block.Block()
+    forced = enabled_block()
+    plain = enabled_block()
     forced.write(block.CHECK_FORCE, 3)
     for model in (forced, plain):
         send_request(model, source, block.descriptor(MISCORRECT))
@@ -261,7 +267,7 @@
 
 def test_seed_zero_replacement_and_attach():
     source = cases.Random(403)
-    model = block.Block()
+    model = enabled_block()
     model.write(block.SEED, 0)
     assert model.read(block.SEED) == draw.ZERO_SEED_REPLACEMENT
     outcome = send_request(model, source, block.descriptor(FLAGGED))
@@ -270,7 +276,7 @@
 
 
 def test_framing_events():
-    model = block.Block()
+    model = enabled_block()
     word = block.frame_words([0] * rs.N)[0]
     model.transfer(0, 0, 0, word)
     model.transfer(1, 1, 0, word)
@@ -294,14 +300,37 @@
 def test_registers_after_reset():
     model = block.Block()
     model.write(block.SEED, 5)
-    model.write(block.CONTROL, 0)
+    model.write(block.CONTROL, 1)
     model.reset()
-    assert model.read(block.CONTROL) == 1
+    assert model.read(block.CONTROL) == 0
     assert model.read(block.SEED) == draw.RESET_SEED
-    assert model.read(block.CONFIG) == 2
+    assert model.read(block.CONFIG) == 0x102
     assert model.read(0x14) == 0
 
 
+def test_no_frame_before_enable():
+    model = block.Block()
+    word = block.frame_words([0] * rs.N)[0]
+    with pytest.raises(RuntimeError):
+        model.transfer(1, 0, 0, word)
+    model.write(block.SEED, 0x12345678)
+    model.write(block.CHECK_FORCE, 2)
+    model.write(block.CONTROL, 1)
+    model.transfer(1, 0, 0, word)
+    assert model.read(block.STATUS) == 0x100
+    model.reset()
+    with pytest.raises(RuntimeError):
+        model.transfer(1, 0, 0, word)
+
+
+@pytest.mark.parametrize("engines", [1, 2, 3])
+def test_config_reads_revision_and_engines(engines):
+    model = block.Block(engines)
+    assert model.read(block.CONFIG) == 0x100 | engines
+    model.write(block.CONFIG, 0xFFFFFFFF)
+    assert model.read(block.CONFIG) == 0x100 | engines
+
+
 # case files
 LINE = re.compile(r"^(I [01] [01] [0-9a-f]{8} [0-9a-f]{12}"
                   r"|O [01] [01] [0-9a-f]{4} [0-9a-f]{12}"
diff -ruN a/tests/unit/register_port_tb.sv b/tests/unit/register_port_tb.sv
--- a/tests/unit/register_port_tb.sv
+++ b/tests/unit/register_port_tb.sv
@@ -15,6 +15,8 @@
     localparam logic [31:0] SEED_RESET = 32'h1D872B41;
     localparam logic [31:0] SEED_FOR_ZERO = 32'h9E3779B9;
     localparam int ENGINES = 2;
+    localparam logic [7:0] REVISION = 8'd1;
+    localparam logic [31:0] CONFIG_VALUE = {16'd0, REVISION, 6'd0, 2'(ENGINES)};
 
     // clocks at unrelated phases
     logic clk;
@@ -241,7 +243,7 @@
         case (addr)
             ADDR_CONTROL: return {31'd0, model_enable};
             ADDR_STATUS: return {23'd0, status_frame_open, 4'd0, status_in_flight};
-            ADDR_CONFIG: return ENGINES;
+            ADDR_CONFIG: return CONFIG_VALUE;
             ADDR_SEED: return model_seed;
             ADDR_CHECK_FORCE: return {24'd0, model_force};
             ADDR_REQUESTS: return {16'd0, model_count[0]};
@@ -258,7 +260,7 @@
     // performed with stale held data shows up as a mismatch.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            model_enable = 1'b1;
+            model_enable = 1'b0;
             model_seed = SEED_RESET;
             model_seed_write = 1'b0;
             model_force = 8'd0;
@@ -410,9 +412,9 @@
     endtask
 
     task automatic check_reset_values();
-        read_expect(ADDR_CONTROL, 32'h00000001);
+        read_expect(ADDR_CONTROL, 32'h00000000);
         read_expect(ADDR_STATUS, {23'd0, status_frame_open, 4'd0, status_in_flight});
-        read_expect(ADDR_CONFIG, ENGINES);
+        read_expect(ADDR_CONFIG, CONFIG_VALUE);
         read_expect(ADDR_SEED, SEED_RESET);
         read_expect(ADDR_CHECK_FORCE, 32'd0);
         read_counters_expect(16'd0);
@@ -504,6 +506,10 @@
         logic [31:0] value;
         bit seen;
 
+        // ENABLE set, so a read after the reset sees its reset value instead
+        if (!write) begin
+            write_register(ADDR_CONTROL, 32'h1);
+        end
         value = $urandom | 32'h1;
         @(posedge cfg_clk);
         #2;
@@ -528,7 +534,8 @@
             check(model_seed == value || model_seed == SEED_RESET,
                   $sformatf("core reset at +%0.2f ns: SEED holds the write or the reset value", delay));
         end else begin
-            check(last_rdata == 32'd1, $sformatf("core reset at +%0.2f ns: CONTROL read", delay));
+            check(last_rdata == model_rdata && (core_accesses - accesses_before == 1 || last_rdata == 32'd0),
+                  $sformatf("core reset at +%0.2f ns: CONTROL read %0d", delay, last_rdata));
         end
 
         // first cycle after the core leaves reset
@@ -632,7 +639,10 @@
         write_register(ADDR_CONTROL, 32'h1);
         write_register(ADDR_STATUS, 32'hFFFFFFFF);
         write_register(ADDR_CONFIG, 32'h3);
-        read_expect(ADDR_CONFIG, ENGINES);
+        read_expect(ADDR_CONFIG, CONFIG_VALUE);
+        write_register(ADDR_CONFIG, 32'hFFFFFFFF);
+        read_expect(ADDR_CONFIG, CONFIG_VALUE);
+        check(enable == 1'b1, "ENABLE unchanged by CONFIG writes");
 
         for (int i = 0; i < 4; i++) begin
             @(negedge clk);
@@ -815,7 +825,7 @@
             check(reg_ack == 1'b0 && core_accesses == pulses, "access waits during the core reset");
             core_rst_n_pin = 1'b1;
             wait_ack(seen, last_rdata);
-            check(seen && last_rdata == 32'd1, "waiting access performed after the core reset");
+            check(seen && last_rdata == 32'd0, "waiting access performed after the core reset, ENABLE at its reset value");
             drop_request();
         end
 
diff -ruN a/tests/unit/top_smoke_tb.sv b/tests/unit/top_smoke_tb.sv
--- a/tests/unit/top_smoke_tb.sv
+++ b/tests/unit/top_smoke_tb.sv
@@ -795,6 +795,23 @@
         void'($value$plusargs("requests=%d", run_length));
         register_access(1'b0, 8'h08, 32'h0, config_value);
         engines = int'(config_value[1:0]);
+        if (config_value !== {16'd0, 8'd1, 6'd0, 2'(ENGINES)}) begin
+            fail($sformatf("CONFIG read %h, expected REVISION 1 and %0d engines", config_value, ENGINES));
+        end
+
+        // ENABLE is 0 after the reset, so nothing is taken until it is written
+        register_expect(8'h00, 32'd0, "CONTROL after reset");
+        in_valid = 1'b1;
+        in_start = 1'b1;
+        repeat (50) begin
+            @(negedge clk);
+            if (in_ready) begin
+                fail("in_ready high after reset with ENABLE not yet written");
+            end
+        end
+        in_valid = 1'b0;
+        in_start = 1'b0;
+        register_write(8'h00, 32'd1);
 
         // every class, uncorrectable input and parity error, with input pauses
         input_gaps = 1;
@@ -867,6 +884,7 @@
         repeat (4) @(posedge clk);
         expected.delete();
         rst_n = 1'b1;
+        register_write(8'h00, 32'd1);
         send_request(92, 2, 0, 4, -1, 0);
         send_request(93, 1, 0, 4, -1, 0);
         wait_drained(20000);
