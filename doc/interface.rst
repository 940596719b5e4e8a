===============================
Montijo-PSP interface
===============================

1. Ports
========

The block keeps the ports, pin order and latency of the IHP part. All
streams are AXI4-Stream, and every ``tready`` output and every APB output is
driven by a flip-flop. The ports are given in the following table.

=====================  ===  ====  ===========  =====  ================================================
Port                   Dir  Bits  Clock        Edge   Content
=====================  ===  ====  ===========  =====  ================================================
``s_sample_tdata``     in   32    ``pix_clk``  south  odd sample [31:16], even sample [15:0], unsigned
``s_sample_tvalid``    in   1     ``pix_clk``  south  handshake
``s_sample_tready``    out  1     ``pix_clk``  south  handshake
``s_sample_tlast``     in   1     ``pix_clk``  south  beat 255 of every pass
``s_sample_tuser``     in   1     ``pix_clk``  south  beat 0 of pass 0 (start of line)
``s_coef_tdata``       in   64    ``pix_clk``  south  odd word [63:32], even word [31:0]
``s_coef_tvalid``      in   1     ``pix_clk``  south  handshake
``s_coef_tready``      out  1     ``pix_clk``  south  handshake
``s_coef_tlast``       in   1     ``pix_clk``  south  beat 255 of each block
``s_coef_tuser``       in   1     ``pix_clk``  south  beat 0 of a line's view-0 block
``m_height_tdata``     out  48    ``pix_clk``  south  odd [47:24], even [23:0], each
                                                      {confidence[7:0], height[15:0]}
``m_height_tvalid``    out  1     ``pix_clk``  south  handshake
``m_height_tready``    in   1     ``pix_clk``  south  handshake
``m_height_tlast``     out  1     ``pix_clk``  south  beat 255 of a line
``m_height_tuser``     out  1     ``pix_clk``  south  beat 0 of a line
``pix_clk``            in   1                  south  pixel clock, 90 or 80 MHz (grade)
``pix_rst_n``          in   1                  south  pixel reset, active low
``pclk``               in   1                  west   APB clock, 40 MHz
``presetn``            in   1                  west   APB reset, active low
``psel``               in   1     ``pclk``     west   APB3 select
``penable``            in   1     ``pclk``     west   APB3 enable
``pwrite``             in   1     ``pclk``     west   APB3 write
``paddr``              in   12    ``pclk``     west   byte address
``pwdata``             in   32    ``pclk``     west   write data
``prdata``             out  32    ``pclk``     west   read data
``pready``             out  1     ``pclk``     west   ready
``pslverr``            out  1     ``pclk``     west   error response
``irq``                out  1     ``pclk``     west   level interrupt, active high
``scan_en``            in   1                  west   scan shift enable
``test_mode``          in   1                  west   test mode
``scan_in``            in   8     shift clock  west   chain inputs
``scan_out``           out  8     shift clock  west   chain outputs
=====================  ===  ====  ===========  =====  ================================================

In functional use ``scan_en`` and ``test_mode`` must be held at 0.

2. Streams
==========

2.1 Samples and coefficients
----------------------------

A line is 32 passes of 256 sample beats, in pass order, starting with the
beat that has ``s_sample_tuser`` high. The pass index p splits as view
v = p[4:3], fringe period f = p[2] and phase step k = p[1:0], and beat b
carries pixels 2b (lane 0) and 2b+1 (lane 1). A coefficient block of 256
beats belongs to each view and is paired with the sample beats of pass
8v+1, one coefficient beat with each sample beat. Each pixel's coefficient
word is {c2[31:24], c1[23:12], c0[11:0]}.

The frame store must offer a line's coefficient blocks only from that line's
pass 1. Each stream enters through a two-entry input slice of its own, and
the sequencer pairs the beats at the slices' outputs. The coefficient slice
may therefore take up to two beats before their pass, also in the passes
between coefficient passes, and at the ports either stream may run up to
two beats ahead of the other. The engine holds a stream's ``tready`` low
while its slice is full, as when the sequencer waits for a beat of the
other stream, and holds both low after a pixel reset (Section 5).

Framing faults, abandoned lines and realignment behave as given in the
Specification, Section 6. Their effect at the ports is given in the
following table.

=============================================  ================================================
Event                                          Outcome
=============================================  ================================================
``s_sample_tlast`` wrong on a taken beat       line abandoned, sample error set, beat dropped
``s_sample_tuser`` inside a line               line abandoned, sample error set, the beat
                                               starts the next line
``s_coef_tlast`` or ``s_coef_tuser`` wrong     line abandoned, coefficient error set, both
                                               beats dropped
line abandoned before pass 31                  no output for the line
line abandoned in pass 31                      the output line is completed with height 0 and
                                               confidence 0 for the beats not received
waiting after an abandoned line or reset       sample beats without ``tuser`` and every
                                               coefficient beat are taken and dropped
first beat without ``tuser`` after a line      sample error set, beat dropped
coefficient alignment lost                     coefficient beats without ``tuser`` offered up
                                               to beat 0 of pass 1 are dropped
=============================================  ================================================

2.2 Heights
-----------

Each line leaves as 256 beats, with ``m_height_tuser`` on beat 0 and
``m_height_tlast`` on beat 255. The output never drops a beat, and the
classifier may hold ``m_height_tready`` low at any time. While the output
slice is full, the whole pipeline and both inputs stop, and a beat held in an
input slice is checked for framing only when the stall ends.

The latency from the edge at which the last sample beat of a pixel pair is
transferred (pass 31) to the edge at which its height beat is first offered
is exactly 44 ``pix_clk`` cycles when ``m_height_tready`` is high. With
input beats back to back, a line takes exactly 8,192 cycles.

3. APB
======

3.1 Transfers
-------------

The APB port follows APB3 with one change of timing. ``pready`` is driven
by a flip-flop that is set at the end of the first cycle in which ``psel`` is
high and ``pready`` is low, so a transfer normally has no wait state. Read
data is sampled at the edge at which ``pready`` is set. A write takes effect
at the edge that completes the transfer (``psel``, ``penable`` and ``pready``
high). ``pslverr`` is set with ``pready`` for an address that is not in the
register map or not word-aligned, and such a transfer writes nothing and
reads 0.

3.2 Registers
-------------

The registers are given in the following table. Bits that are not listed
read 0 and ignore writes.

======  ==============  ======  ===========  ====================================================
Offset  Name            Access  Reset        Fields
======  ==============  ======  ===========  ====================================================
0x000   ID              RO      0x4D50_5301  identification
0x004   CTRL            RW      0x0000_0000  [0] ENABLE
0x008   STATUS          RO      see below    [0] RUNNING, [1] PIXEL_RESET, [2] SAMPLE_ERROR,
                                             [3] COEF_ERROR
0x00C   IRQ_STATUS      W1C     0x0000_0000  [0] LINE_DONE, [1] SAMPLE_ERROR, [2] COEF_ERROR
0x010   IRQ_ENABLE      RW      0x0000_0000  [2:0], one enable for each IRQ_STATUS bit
0x014   RATIO           RW      0x0000_4000  [15:0] heterodyne period ratio R, unsigned 4.12
0x018   WEIGHT          RW      0x000A_0100  [15:0] THRESHOLD, [19:16] SHIFT
0x01C   LINE_COUNT      RW      0x0000_0000  [31:0] lines sent, wraps; any write clears it
======  ==============  ======  ===========  ====================================================

STATUS.RUNNING is 1 while the pixel domain is inside a line, including the
filler pixels that complete a line abandoned in pass 31.
STATUS.PIXEL_RESET is 1 while the pixel domain is in reset, and it reads 1
out of reset until the pixel reset synchronizer releases. STATUS.SAMPLE_ERROR
and STATUS.COEF_ERROR show IRQ_STATUS[1] and IRQ_STATUS[2]. STATUS follows
the pixel domain through synchronizers, two or three ``pclk`` cycles late.

IRQ_STATUS.LINE_DONE is set when the beat with ``m_height_tlast`` is
transferred, and LINE_COUNT counts the same event at the same ``pclk`` edge. The error bits are set by
the framing faults of Section 2.1, and stay set until they are cleared.
``irq`` is the registered OR of IRQ_STATUS and IRQ_ENABLE bit by bit.

3.3 Configuration
-----------------

CTRL, RATIO and WEIGHT are sent to the pixel domain together after every
write to any of them, after an APB reset and after a pixel reset. A line
uses the copy received before it starts, when the sequencer takes its
``tuser`` beat from the input slice. A copy reaches the pixel domain at most
250 ns after the transfer that wrote it, and always whole, so a line never
mixes old and new fields. A write during a line takes effect at the next
line that starts after it has been received.

With CTRL.ENABLE at 0 the engine starts no line. A beat with
``s_sample_tuser`` then waits in the input slice, which takes one more beat,
and then the sample stream stops. The line that is running when ENABLE is
cleared is completed.

4. Requests that meet
=====================

The outcome wherever two requests can meet on one register or resource is
given in the following table.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
IRQ_STATUS write of 1 at the edge that sets     the bit stays set
the same bit
LINE_COUNT write at the edge of a line-done     LINE_COUNT reads 1
event
read of IRQ_STATUS or LINE_COUNT at the edge    the read returns the value before the event
of an event
write to RATIO or WEIGHT during pass 31 or      the running line keeps its copy, and the next line
pass 0 of a line                                uses the new value if it was received before that
                                                line started
write to CTRL, RATIO or WEIGHT while an         the newest values are sent once the transfer in
earlier transfer is in flight                   flight is acknowledged
coefficient and sample beats in pass 8v+1       paired in order by the sequencer; at the ports
                                                either stream may run up to two beats ahead of
                                                the other
sample error and coefficient error on one beat  both bits set, the line abandoned once
an event while its previous event is not yet    it is sent once the previous one is
acknowledged                                    acknowledged, and later events before then
                                                merge with it into one
==============================================  ===================================================

5. Resets
=========

Each reset is asserted asynchronously, released through two flip-flops of
its own clock and must be held low for at least 75 ns with both clocks
running. The outcome at the ports of each reset alone, and of the first
cycle after it, is given in the following table.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
pixel reset alone                               both ``tready`` low, the running line gives no
                                                output, an output line that is leaving stops
                                                without its remaining beats and its tlast, the
                                                APB registers are kept, STATUS shows
                                                PIXEL_RESET
stream beat offered in the first cycle after    not taken: both ``tready`` stay low until the
``pix_rst_n`` rises                             synchronizer releases and the configuration has
                                                been received again, at most 400 ns after the
                                                later of the two resets ends
APB reset alone                                 the registers return to their reset values, the
                                                pixel domain finishes its line on its copies and
                                                uses the reset values from the next line
APB transfer in the first cycle after           ``pready`` stays low until the synchronizer
``presetn`` rises                               releases, then the transfer completes normally
APB transfer during or just after a pixel       completes normally
reset
an event in the pixel domain just before or     counted once, or not at all if ``presetn`` is low
during a reset                                  when it occurs or rose less than two ``pix_clk``
                                                cycles before; in the third cycle after
                                                ``presetn`` rises it may be lost
==============================================  ===================================================

No reset alone creates an interrupt or a line count. A pixel reset creates
no event and loses none that the sequencer has raised. It drops the beats in
the input slices unchecked, so a framing fault of a beat still there is not
flagged.
