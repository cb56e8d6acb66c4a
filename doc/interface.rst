Colorado-FEI interface
======================

This document gives everything that can be seen at the block's ports: the
two streams, the register port, the resets and the scan ports. The function
behind them is in the Colorado-FEI specification.

Ports
-----

=================  ===  ==========  =======  =========================================================
port               dir  width       clock    meaning
=================  ===  ==========  =======  =========================================================
clk                in   1                    core clock, 160 MHz
rst_n              in   1           async    core reset, active low
cfg_clk            in   1                    register port clock, 50 MHz, asynchronous to clk
cfg_rst_n          in   1           async    register port reset, active low
in_valid           in   1           clk      input word valid
in_ready           out  1           clk      the block takes the word
in_data            in   48          clk      four entries, entry 0 in bits 11:0
in_start           in   1           clk      first word of a frame
in_end             in   1           clk      last word of a frame
in_desc            in   32          clk      request descriptor, read on the start word
out_valid          out  1           clk      output word valid
out_ready          in   1           clk      the receiver takes the word
out_data           out  48          clk      four entries, entry 0 in bits 11:0
out_start          out  1           clk      first word of a frame
out_end            out  1           clk      last word of a frame
out_verdict        out  16          clk      verdict on the start word, zero on the others
reg_req            in   1           cfg_clk  register request
reg_ack            out  1           cfg_clk  register acknowledge
reg_write          in   1           cfg_clk  1 for a write, 0 for a read
reg_addr           in   8           cfg_clk  byte address
reg_wdata          in   32          cfg_clk  write data
reg_rdata          out  32          cfg_clk  read data, valid while reg_ack is high
scan_en            in   1           shift    scan shift enable, 0 in normal operation
scan_mode          in   1           static   scan mode, 0 in normal operation
scan_in            in   16          shift    scan chain inputs
scan_out           out  16          shift    scan chain outputs
=================  ===  ==========  =======  =========================================================

A word moves on a stream at a rising edge of clk where valid and ready are
both high. A frame is exactly 136 words, with start on word 0 and end on word
135.

Input stream
------------

The descriptor is read on the start word and ignored on the others.

=======  ===========  ===============================================================
bits     field        meaning
=======  ===========  ===============================================================
1:0      class        0 flagged, 1 miscorrect, 2 failure, 3 reserved (frame dropped)
6:2      count        failure class: 17 to 30 errors, any other value draws the count
7        reserved     ignored
15:8     tag          returned in the verdict
31:16    reserved     ignored
=======  ===========  ===============================================================

Outside a frame, in_ready is high when the core is out of reset, ENABLE is 1
and a receive slot is free. Inside a frame, in_ready stays high until the last
word, except in a core reset. The source may lower in_valid between any two
words, for any time, and a word that has not been taken may be withdrawn. A
frame is registered as a request when its last word is accepted.

Parity is checked on every entry. A frame with one or more bad parity bits is
still served; its verdict has the parity-error flag and PARITY_ERRORS counts
it once. The input markers are ignored.

Malformed frames are dropped. A dropped frame gives no output, makes no draw,
and frees its receive slot. FRAME_ERRORS counts one for each of these events:

======================================================  ====================================================
what arrives                                            outcome
======================================================  ====================================================
a word without in_start while no frame is open          the word is accepted and discarded
in_start on a word while a frame is open                the open frame is dropped; this word starts a new one
in_end on a word other than 135 (in_start with it too)  the frame is dropped at that word
word 135 without in_end                                 the frame is dropped at that word
a complete frame of class 3                             the frame is dropped at its last word
======================================================  ====================================================

A word with in_start that drops an open frame counts one event for the drop,
and then starts a new frame whose own outcome follows from its own words. A
word with both in_start and in_end while a frame is open therefore counts two
events.

Output stream
-------------

A frame carries the corrected codeword with the pattern added, marker bits set
on the injected entries and every parity bit regenerated. out_valid may be low
between words. Once out_valid is high, the word and flags stay unchanged until
they are taken. Requests leave in the order in which they were registered.

=======  =====================  ===========================================================
bits     field                  meaning
=======  =====================  ===========================================================
7:0      tag                    from the descriptor
9:8      class                  from the descriptor
10       input uncorrectable    pass 1 flagged failure; the symbols are as received
11       parity error           an entry of the input frame had bad parity
12       check failed           fifteen checks disagreed; the last pattern is sent
15:13    redraw count           checks of this request that disagreed, saturating at 7
=======  =====================  ===========================================================

Register port
-------------

The register port is a four-phase handshake on cfg_clk. The master sets
reg_write, reg_addr and reg_wdata and raises reg_req. The block raises reg_ack
when the access is done, with the read data on reg_rdata. The master lowers
reg_req, the block lowers reg_ack, and the master may then start the next
access. reg_write, reg_addr and reg_wdata must hold while reg_req is high.

The block samples the request, crosses it into the core through two-flop
synchronizers, performs it in one clk cycle, and crosses the acknowledge back
the same way. The outer side takes a request at the first cfg_clk edge at which
reg_req is high and the previous access has ended. The core performs the access
at the third clk edge after that one (the access edge), and the outer side
samples the acknowledge from the next cfg_clk edge on. reg_ack therefore rises
at the third cfg_clk edge after the one that took the request.

=======  ==============  ====  ============  ==========================================================
address  name            mode  reset         meaning
=======  ==============  ====  ============  ==========================================================
0x00     CONTROL         RW    0x00000001    bit 0 ENABLE: accept new frames
0x04     STATUS          RO                  bits 3:0 requests in flight, bit 8 an input frame is open
0x08     CONFIG          RO    ENGINES       bits 1:0 the number of solver engines
0x0C     SEED            RW    0x1D872B41    seed of the first-draw generator
0x10     CHECK_FORCE     RW    0             bits 7:0: the next N checks disagree
0x20     REQUESTS        RC    0             requests registered
0x24     CORRECTED       RC    0             symbols corrected in pass 1
0x28     DISAGREEMENTS   RC    0             checks that disagreed, forced ones too
0x2C     UNCORRECTABLE   RC    0             input codewords that pass 1 could not correct
0x30     PARITY_ERRORS   RC    0             requests with a parity error
0x34     FRAME_ERRORS    RC    0             malformed-frame events
=======  ==============  ====  ============  ==========================================================

RO registers ignore writes. RC registers are 16-bit counters that saturate at
0xFFFF, read with zeros above, and are cleared by a write of any value. Reads of
unlisted addresses return zero and writes to them are ignored. Bits of a
register that are not listed read as zero.

REQUESTS counts a request at the third clk edge after its last word is
accepted. FRAME_ERRORS counts a malformed-frame event at the first clk edge
after the word that causes it, and a word that causes two events counts the
second at the edge after that.

A STATUS read at access edge A counts in bits 3:0 each request whose last word
was accepted at edge A-3 or earlier and whose last output word was taken at
edge A-1 or later. A read at the first or second edge after a frame's last word
therefore sees neither the open frame (bit 8) nor its request.

ENABLE takes effect between frames: a frame that is open when it is cleared
completes, and requests in flight are still served.

A write of zero to SEED stores 0x9E3779B9 in its place, because zero is the
generators' stuck state. SEED reads back the stored value.

Requests meeting on one resource
--------------------------------

The core performs a register access in one clk cycle, at a defined edge. The
outcomes below are given in terms of that edge.

=========================================  ============================================================================
case                                       outcome
=========================================  ============================================================================
SEED written while requests are in flight  The seed is attached to the next request that is registered (its last word
                                           accepted) after the write's edge. Requests registered before keep the old
                                           sequence, even if their draw has not started. Two writes before the next
                                           request: the later one is used.
counter read while it counts               The value before that edge's increment is returned.
counter write while it counts              The counter is cleared. An increment at the same edge is lost.
CHECK_FORCE written during a check         The written value stands. A check evaluated at the same edge uses the old
                                           value to decide and does not decrement the new one.
CHECK_FORCE read                           The number of forced disagreements that remain.
ENABLE written                             The input port uses the new value from the second clk edge after the access
                                           edge. A start word taken at the first edge after it still starts its frame
                                           when ENABLE is cleared, and a waiting start word is taken at the second edge
                                           when ENABLE is set.
ENABLE cleared inside a frame              The frame completes, and a start word inside the open frame still starts its
                                           new frame. Outside a frame no new frame starts until ENABLE is set again.
in_valid low inside a frame                The block waits. Pass 1 starts only after the last word.
out_ready low                              The word is held. The block goes on with older work until slots fill, then
                                           in_ready falls once no receive slot is free. A receive slot is freed when
                                           its request's last check ends, so up to ten requests can be in flight.
register access during a core reset        The access waits, with reg_ack low, and is performed after the core leaves
                                           reset.
rst_n while an access is in flight         If rst_n falls before the first cfg_clk edge after the access edge, the
                                           acknowledge is lost with the core's reset and the access is performed again
                                           once the core leaves reset. reg_ack rises only then, so a write takes effect
                                           after the reset and a read returns a value from after it. If rst_n falls
                                           later, the outer side already holds the acknowledge and reg_ack rises at its
                                           usual edge, at most two cfg_clk edges after rst_n fell. The reset then
                                           undoes a write, and a read returns the value from before the reset.
=========================================  ============================================================================

Resets
------

=====================  ======================================================================================
reset                  what it does alone
=====================  ======================================================================================
rst_n (core)           Clears every request, slot, engine, counter and register of the core to its reset value.
                       in_ready and out_valid fall with rst_n, so no word moves at any clk edge of the reset,
                       and stay low until the core leaves it, 18 clk cycles after rst_n rises at the earliest.
                       A frame that was being sent or received is lost, and the next frame must begin with
                       in_start. The register port keeps its outer state. An access that arrives during the
                       reset waits for its end, and one in flight is either performed again after the reset
                       or acknowledged as usual, depending on whether its acknowledge was sampled before rst_n
                       fell (see the table above).
cfg_rst_n (register)   Clears the outer side: reg_ack is low and reg_req is ignored until the reset ends. The core
                       keeps running and streaming. An access in flight is either completed in the core with its
                       own address and data, or not performed. After the reset the outer side starts no access
                       until its synchronized acknowledge is low. A master that keeps reg_req high
                       through the reset has that access performed again after it.
=====================  ======================================================================================

Scan
----

In the func mode scan_en and scan_mode are 0. In the shift mode both are 1 and
clk and cfg_clk run at 40 ns. scan_in[n] enters chain n and scan_out[n] leaves
it. Chain 15 holds the register port's outer side on cfg_clk, and chains 0 to
14 hold the core. scan_mode bypasses the reset synchronizers.
