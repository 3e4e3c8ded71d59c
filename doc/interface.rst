.. ============================================================================
.. interface.rst
.. Ports, registers and frame format of both engine levels
.. ============================================================================

==================================
Sighnaghi-DDC Engine Interface
==================================

1 Ports
=======

The engine is built as two levels from one RTL, ``ddc_engine`` with
CHANNELS = 3 and ``ddc_engine_c4`` with CHANNELS = 4. Both have the ports
below. Every port of an interface starts with the interface's prefix. Buses
are two's complement where they carry samples, except at the converter pins
of the build of section 1.1.

==================  ====  ========  ========  ===============================================
Port                Dir   Width     Clock     Function
==================  ====  ========  ========  ===============================================
clk_core            in    1         .         sample clock, 1.4 GHz, southwest corner
rst_core_n          in    1         async     core reset, low active
adc_i, adc_q        in    16 each   clk_core  ADC sample, registered at the pins
dac_i, dac_q        out   16 each   clk_core  DAC sample, from registers at the pins
adc_clk             out   1         clk_core  clk_core forwarded to the PHY, matched to
                                              the converter port registers
frame_data          out   64        clk_div4  frame word
frame_valid         out   1         clk_div4  frame_data holds a word
frame_first         out   1         clk_div4  the word is a record header
frame_ready         in    1         clk_div4  the SoC takes the word
clk_div4_out        out   1         clk_div4  clk_div4 forwarded, matched to the frame
                                              registers
hclk                in    1         .         AHB-Lite clock, 250 MHz
hresetn             in    1         async     AHB-Lite reset, low active
ahb_hsel            in    1         hclk      slave select
ahb_haddr           in    12        hclk      byte address
ahb_htrans          in    2         hclk      transfer type
ahb_hwrite          in    1         hclk      write
ahb_hsize           in    3         hclk      transfer size, word (2) only
ahb_hwdata          in    32        hclk      write data
ahb_hready          in    1         hclk      previous transfer complete
ahb_hreadyout       out   1         hclk      this slave's transfer complete
ahb_hrdata          out   32        hclk      read data
ahb_hresp           out   1         hclk      ERROR response
scan_mode           in    1         static    test mode, selects clk_core into the
                                              divided trees
scan_en             in    1         shift     scan shift enable
scan_in             in    18        shift     chain inputs (0 to 15 clk_core, 16 and 17 hclk)
scan_out            out   18        shift     chain outputs
==================  ====  ========  ========  ===============================================

The converter ports have their registers at the pins and 290 ps of input and
output delay, counted from the clock's arrival at those registers. adc_clk
gives the PHY that arrival, so the PHY launches ADC data and captures DAC data
on adc_clk. The frame ports are timed on clk_div4 with 1.3 ns of input and
output delay, and clk_div4_out gives the SoC the arrival at the frame
registers. frame_ready is the one input that is not registered at the pin. It
reaches the load enable of the 66 frame output registers through one gate,
which also loads them while they hold no word, because a registered ready
would lose or repeat words. The AHB-Lite ports have 2.0 ns of
input and output delay on hclk, and every AHB-Lite output comes from a
register.

1.1 Converter Lane Format
-------------------------

The engine computes in two's complement. The level ``ddc_engine_c4_lp``
carries engineering change 1 (Sighnaghi-DDC Engine Specification, sections
12 and 13) and meets a converter PHY whose lanes carry offset binary, so
bit 15 of adc_i, adc_q, dac_i and dac_q is inverted at its pins and every
other bit is unchanged. A sample x in two's complement appears at the pins
as x + 32,768. The format of each build is listed below.

===================  ================  ===========================  ================
Build                Lane format       Sample -32,768 / 0 / 32,767  DAC pins in reset
===================  ================  ===========================  ================
ddc_engine           two's complement  0x8000 / 0x0000 / 0x7FFF     0x0000
ddc_engine_c4        two's complement  0x8000 / 0x0000 / 0x7FFF     0x0000
ddc_engine_c4_lp     offset binary     0x0000 / 0x8000 / 0xFFFF     0x8000
===================  ================  ===========================  ================

The DAC pins show the code of zero from the moment rst_core_n falls, in
either format. Timing, budgets and the pin places are the same in every
build.

2 AHB-Lite Slave
================

2.1 Transfers
-------------

A transfer is accepted in its address phase, at an hclk edge with ahb_hsel,
ahb_htrans[1] and ahb_hready high. Only word transfers (ahb_hsize = 2) at word
addresses are supported. Every access completes with no wait state, except an
ERROR response, which takes the two cycles that the AHB-Lite protocol requires
(ahb_hreadyout low and ahb_hresp high, then both high). Read data is given in
the data phase. The slave answers as listed below.

=======================================================  ======  =============================
Access                                                   Answer  Effect
=======================================================  ======  =============================
read of any address                                      OKAY    register value, 0 if unmapped
write to a writable register, apply not busy             OKAY    register written
write to a staging register, COEF or APPLY while busy    ERROR   nothing written
write to ID, STATUS, APPLY_TIME or an unmapped address   OKAY    ignored
transfer with ahb_hsize other than 2                     ERROR   nothing written
transfer with ahb_haddr[1:0] other than 0                ERROR   nothing written
IDLE or BUSY transfer                                    OKAY    none
=======================================================  ======  =============================

While hresetn is low, ahb_hreadyout is 1, ahb_hresp is 0 and no transfer is
accepted. A transfer in the first cycle after the release is served normally.
The bus releases hresetn on an hclk edge and drives ahb_htrans as IDLE while
hresetn is low, as AHB-Lite requires of a master in reset.

2.2 Register map
----------------

The registers are listed in the table below. Channel c (0 to CHANNELS - 1)
occupies 32 bytes from 0x100 + 0x20 x c. Staging registers read back their
staged value, not the active one. All registers reset to 0 except ID, and
STATUS, which always shows the present state.

=======  ==================  ======  =========================================================
Offset   Register            Access  Fields
=======  ==================  ======  =========================================================
0x000    ID                  RO      [31:16] 0x5DDC, [15:8] version, [7:0] CHANNELS
0x004    STATUS              RO      [0] BUSY: apply in progress, [1] CORE_RESET: the core
                                     domains are in reset
0x008    APPLY               RW      [CHANNELS-1:0] channel mask, [8] COEF: load coefficients.
                                     A write with any of these bits set starts an apply. Reads
                                     the last accepted value.
0x00C    APPLY_TIME          RO      [31:0] T\ :sub:`a` of the last apply, modulo 2\ :sup:`32`
0x040    COEF[j], j = 0..15  RW      [17:0] FIR coefficient j, signed, staged. At 0x040 + 4j.
0x100    FREQ (channel c)    RW      [31:0] phase increment per clk_core cycle
0x104    PHASE               RW      [31:0] phase loaded at an apply with CTRL.RELOAD set
0x108    AMPL                RW      [15:0] signed tone amplitude, in DAC units divided by K
0x10C    DELAY               RW      [31:0] loop-delay phase offset of the mixer
0x110    CTRL                RW      [0] ENABLE, [1] RELOAD
0x114    BASELINE            RW      [15:0] BASE_I, [31:16] BASE_Q, signed
0x118    THRESH              RW      [31:0] trigger threshold on the squared distance
0x11C    RECORD              RW      [8:0] PRE_PAIRS, [24:16] POST_PAIRS
=======  ==================  ======  =========================================================

Bits that the table does not name read 0 and ignore writes. The functions of
the fields are given in the specification (Sighnaghi-DDC Engine
Specification, sections 3 to 6).

The facts that depend on the build are listed in the table below.

========================  ==============  ==============  ==================
Item                      ddc_engine      ddc_engine_c4   ddc_engine_c4_lp
========================  ==============  ==============  ==================
CHANNELS                  3               4               4
ID version                0x01            0x01            0x02
ID value                  0x5DDC0103      0x5DDC0104      0x5DDC0204
APPLY channel mask        [2:0]           [3:0]           [3:0]
Channel blocks            0x100 to 0x15F  0x100 to 0x17F  0x100 to 0x17F
Unmapped channel space    0x160 to 0x1FF  0x180 to 0x1FF  0x180 to 0x1FF
Header CHANNEL values     0 to 2          0 to 3          0 to 3
========================  ==============  ==============  ==================

In ``ddc_engine_c4`` channel 3 occupies 0x160 (FREQ) to 0x17C (RECORD). In
``ddc_engine`` these addresses are unmapped, so they read 0 and ignore
writes, and an APPLY write with only bit 3 set starts no apply.

3 Apply Handshake
=================

An apply moves the staged values of the selected channels, and the
coefficients if APPLY.COEF is set, into the active configuration. The sequence
is given below.

1. The APPLY write sets the request on hclk and STATUS.BUSY.
2. The request passes a two-stage synchronizer into clk_core. The core loads
   only on a synchronized rising request, at the next edge T\ :sub:`a` with
   T\ :sub:`a` modulo 64 = 0. The core decides at edge T\ :sub:`a` - 1 on the
   synchronizer output, so a request that the first synchronizer stage took
   at edge T\ :sub:`a` - 3 or earlier loads at T\ :sub:`a`, and a later one at
   T\ :sub:`a` + 64. The clk_core and clk_div4 active registers load at
   T\ :sub:`a`, and APPLY_TIME takes T\ :sub:`a`.
3. The core raises its acknowledge, which passes a two-stage synchronizer
   into hclk. The hclk side copies APPLY_TIME and lowers the request.
4. The core sees the request fall and lowers its acknowledge. When the hclk
   side sees the acknowledge low, STATUS.BUSY falls.

While the core is in reset its acknowledge is held low, and the request
waits. After the core reset the core sees the request as rising, and the apply
completes. The staging registers stay stable from step 1 to step 4, because
writes to them are refused while BUSY is set.

4 Frames
========

4.1 Protocol
------------

A word moves at a rising edge of clk_div4 at which frame_valid and
frame_ready are both high. frame_valid does not wait for frame_ready, so a
receiver may raise frame_ready only once it sees frame_valid. Once
frame_valid is high, frame_data, frame_first and frame_valid hold until the
word moves. frame_valid may be low between
records and between the words of a record, and frame_ready may change in any
cycle. Each record starts with a header word, on which frame_first is high,
and continues with its data words, on which frame_first is low. A receiver
that sees frame_first while a record is unfinished discards the unfinished
record. This recovers from a core reset in the middle of a record, after which
the rest of that record is never sent.

4.2 Format
----------

The header word is laid out as below.

========  ===========  =====================================================
Bits      Field        Content
========  ===========  =====================================================
[63:60]   MARKER       0xA
[59]      CHANGED      an apply included the channel or loaded the
                       coefficients during post-trigger capture
[58:56]   CHANNEL      channel number, 0 to CHANNELS - 1
[55:51]   .            0
[50:41]   WORDS        data words that follow, PRE_PAIRS + POST_PAIRS + 1
[40:32]   PRE_PAIRS    pre-trigger sample pairs of this record
[31:0]    TIMESTAMP    index k of the trigger sample, modulo 2\ :sup:`32`
========  ===========  =====================================================

The header of channel 3 in ``ddc_engine_c4`` therefore starts with the byte
0xA3, or 0xAB with CHANGED set.

Data word i (0 to WORDS - 1) holds samples s = t - PRE + 2i and s + 1 of the
record, where t is the trigger sample. Bits [31:0] hold sample s and bits
[63:32] sample s + 1, each as {I[15:0], Q[15:0]}.

5 Concurrent Requests
=====================

Where two requests meet on one register, resource or channel, the outcome is
as listed below.

=============================================================  ==============================================
Case                                                           Outcome
=============================================================  ==============================================
AHB write to a staging register, COEF or APPLY while BUSY      ERROR, nothing written, the apply loads the
                                                               values present at its request
Apply written while the core is in reset                       waits, loads after the core reset at the first
                                                               boundary that follows the synchronized request
Core reset during an apply, after the core has loaded          the loaded values are cleared by the reset; the
                                                               apply is loaded again after the core reset if
                                                               its acknowledge had not reached hclk
Core reset during an apply, before the core has loaded         the apply completes after the core reset
hresetn during an apply                                        request cleared at once, staging cleared only
                                                               after the acknowledge is low; the core loads
                                                               the old staging values or none
Trigger during readout of the same channel                     impossible: the channel is frozen and neither
                                                               writes nor triggers
Triggers of several channels in one cycle                      each record is sent whole, in round-robin order
                                                               over the 3 or 4 channels from the channel after
                                                               the one served last, channel 0 first after a
                                                               core reset
Apply including a channel or COEF during post-trigger capture  record completes, CHANGED set, holdoff after
                                                               the record is sent
Apply including a channel or COEF while the channel is frozen  record sent unchanged, CHANGED clear, holdoff
                                                               after the record is sent
Disable during a record                                        the channel stays effectively enabled until the
                                                               record is sent, then stops
frame_ready low at any point of a record                       the word on the pins holds, no word is lost or
                                                               repeated
Two AHB writes to one register in consecutive transfers        the second value stands
Read of a register in the cycle after a write to it            returns the new value
=============================================================  ==============================================
