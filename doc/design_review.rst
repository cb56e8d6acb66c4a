Colorado-FEI design review
==========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below was fixed in the plan, and the specification carries the fix. The last
column names the testbench run (tb/colorado_fei_tb.sv, by its +test name),
assertion or flow run that shows the case. A second reading of the plan later
added the findings S1 to S5.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Send slots handed out in the order that requests become ready. With one
       engine and M1, M2 (miscorrect) then F1 to F4 (flagged) back to back,
       F1 to F4 hold all four send slots while M2 waits for its solve, and
       in-order output never frees them. With two engines, M1 to M4 then F1, F2
       hang the same way.
     - high
     - Send slots, engines and pass-2 windows are granted in arrival order. A
       send slot is taken at a request's first pass 2.
     - Run order (both sequences, every frame out in order). Assertion in
       control that no send slot is held by a request younger than one that
       waits without a slot.
   * - R2
     - SRAM reads. The slow-corner access time is 5.26 to 5.50 ns (256x48) and
       5.13 to 5.2 ns (256x32), which leaves 0.2 to 0.3 ns after derate,
       uncertainty and setup, so no mux or adder can follow the read in the
       same cycle.
     - high
     - Every A_DOUT goes straight into a capture flop in the SRAM wrapper,
       placed in front of its A_DOUT pin and fixed there before global
       placement. The pipelines count the extra cycle.
     - Placed timing at the slow corner, per SRAM read path, in runs/.
       The floorplan check holds each capture flop near its macro's pins.
   * - R3
     - Area. One engine is at least 0.75 mm2, the cells 2.0 to 2.5 mm2. The
       first 2,440 x 1,745 um core started at 73 to 78%, and the engines did
       not fit the centre column.
     - high
     - The outline is sized from the first synthesis at 66% starting
       utilization. Engines may spill into the corridors of the macro columns.
     - First synthesis cell area per unit and the floorplan utilization in
       runs/. The floorplan check in CI.
   * - R4
     - One-sided resets on the register port. cfg_rst_n after the core's first
       synchronizer caught the request cleared the held address and data, so
       the core wrote 0 to address 0. rst_n after the acknowledge reached the
       outer side gave reg_ack with cleared read data.
     - medium
     - Held address, write flag, write data and read data have no reset and
       load only while their side is idle. Resets clear only request,
       acknowledge and handshake state. The outer side raises no request after
       cfg_rst_n until its synchronized acknowledge is low.
     - Runs cfg_reset and core_reset: each reset within one clk period of the
       request and of the acknowledge, then a read-back, and an access in the
       first cycle after each reset ends. The register port's unit bench.
   * - R5
     - Verdict width. Tag 8, class 2, a correction count of 4, a redraw count
       of 4 and three flags make 21 bits for a 16-bit verdict.
     - medium
     - The verdict is tag, class, three flags and a redraw count saturating at
       7. The correction count goes to the CORRECTED counter.
     - Run redraw: every verdict field against the model, with 8 and with 15
       forced disagreements.
   * - R6
     - A throughput limit tied to two engines fails a correct one-engine design
       and lets a three-engine design miss its rate.
     - medium
     - The CONFIG register reports ENGINES. The workload prints FIGURE engines
       and the goal is miscorrect_interval x engines at most 936.
     - Run workload and the sign-off goals check.
   * - R7
     - A zero seed is the stuck state of the shift register. Every draw repeats,
       no pattern completes and output stalls until reset.
     - low
     - Nonzero reset value, and a written zero stores 0x9E3779B9.
     - Run seed: zero written, then requests of every class.
   * - R8
     - The locked size ceiling (190,000 cells) read as the planned size would
       let 285,000 synthesized cells pass.
     - not a fault
     - The ceiling is for synthesis settings. The plan stays at 95,000, and
       ENGINES is set at the first synthesis to come nearest it.
     - First synthesis count per unit in runs/.
   * - R9
     - Records kept in ascending exponent meet the stream, which carries x^543
       first, in reverse. Read as stream indices they land at 543 - p, which is
       not a codeword, so every miscorrect check disagrees.
     - low
     - Records hold the stream index 543 - p in ascending order. The exponent
       is used only to build the system.
     - The model's test that every miscorrect pattern has zero syndromes. Runs
       classes and mixed, whose miscorrect requests finish with no redraw.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A redraw of a miscorrect request deadlocks against a younger request
       whose system the selector already holds, if a request counts as waiting
       for an engine before its system is drawn.
     - high
     - A request waits for an engine only once its system is drawn. The held
       system takes the next free engine, and the oldest redraw gets the
       selector next, ahead of first draws.
     - Run redraw, which after its case sets CHECK_FORCE to 3 and sends nine
       clean miscorrect requests back to back. Every frame must come out in
       order with its tag and class, the redraw counts must add up to 3 and
       DISAGREEMENTS must grow by 3. The testbench decodes each frame and
       expects 15 corrections beyond its 16 injected symbols. Run order.
   * - S2
     - A pause inside an input frame holds the decoder, which pass 1 fed
       straight from the port, and blocks every older request's check. A slow
       source also halves the rate.
     - high
     - Pass 1 starts after the frame's last word and reads the receive slot in
       one unbroken window.
     - Run mixed with in_valid gaps, and the throughput of run workload.
   * - S3
     - A seed written while older requests wait for their draw is used by them,
       so the same seed gives different patterns on a busy and an idle block.
     - medium
     - The seed is attached to the next request registered after the write.
       First draws go in arrival order, and redraws use each request's own
       state with a second generator.
     - Run seed (seed written between requests) against the model.
   * - S4
     - A broken input frame had no defined outcome, though a reset of the
       source in mid-frame produces one.
     - medium
     - Words before a start are discarded, and an early start, an early end or
       a missing end drops the frame, frees its slot and counts in
       FRAME_ERRORS.
     - Run errors, with FRAME_ERRORS read at the end.
   * - S5
     - A short core reset repeats an access that the outer side already saw
       acknowledged, and a second acknowledge can answer the next access.
     - medium
     - The core's reset is stretched by 16 clk cycles (100 ns), longer than
       four cfg_clk periods.
     - The register port's unit bench (short rst_n right after an acknowledged
       write) and run core_reset.
