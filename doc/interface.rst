.. ===========================================================================
.. interface.rst : ports, registers, packets and timing of Embarras-LIN
.. ===========================================================================

==========================
Embarras-LIN interface
==========================

Embarras-LIN takes one 14-bit ring-oscillator count from each of eight
converter phases every core cycle and returns one linearized signed 16-bit
sample per phase, four cycles later, on a 128-bit output. It adapts each
phase's 64-segment table in the background from the correlation of the
output with the dither that it drives, and it passes the 256-bit transmit bus
through two register stages. Configuration and table preloads arrive as
packets on a 32-bit AXI4-Stream pair on a separate clock.

This document is the reference for verification. Every number that a
testbench needs is given here once. Cycle numbers refer to ``clk`` unless a
section says otherwise.

1. Ports
========

The ports are listed in the following table. Bit field ``[16*p +: 16]`` of a
per-phase bus belongs to phase ``p``, and phase 0 lies at the west edge.

==================  ====  =========  =========  ================================================
Port                Dir   Width      Clock      Function
==================  ====  =========  =========  ================================================
``clk``             in    1                     core clock, 1.10592 GHz (904.22 ps)
``rst_n``           in    1          async      core reset, active low
``adc_count``       in    8 x 14     clk        wrapping ring-oscillator count of each phase
``adc_dither``      out   8          clk        dither bit of each phase, 1 = +1, 0 = -1
``dout_data``       out   8 x 16     clk        linearized sample of each phase, two's complement
``dout_valid``      out   1          clk        ``dout_data`` holds eight valid samples
``tx_in``           in    256        clk        transmit bus from the up-converter
``tx_out``          out   256        clk        transmit bus to the DAC interface
``cfg_clk``         in    1                     configuration clock, 400 MHz, asynchronous
``cfg_rst_n``       in    1          async      configuration reset, active low
``s_axis_tdata``    in    32         cfg_clk    request stream data
``s_axis_tvalid``   in    1          cfg_clk    request stream valid
``s_axis_tlast``    in    1          cfg_clk    last word of a request packet
``s_axis_tready``   out   1          cfg_clk    request stream ready
``m_axis_tdata``    out   32         cfg_clk    response stream data
``m_axis_tvalid``   out   1          cfg_clk    response stream valid
``m_axis_tlast``    out   1          cfg_clk    last word of a response packet
``m_axis_tready``   in    1          cfg_clk    response stream ready
``scan_en``         in    1          static     scan shift enable, 0 in functional use
``scan_mode``       in    1          static     test mode, 0 in functional use
``scan_in``         in    16         test       scan chain inputs
``scan_out``        out   16         test       scan chain outputs
==================  ====  =========  =========  ================================================

``adc_count[14*p +: 14]`` and ``adc_dither[p]`` belong to phase ``p``.
``dout_data[16*p +: 16]`` is the sample of phase ``p``. In functional use
``scan_en`` and ``scan_mode`` are held at 0 and ``scan_out`` is not read.

2. Sample path
==============

2.1 Cycle numbering
-------------------

Cycle 0 is the cycle that begins with the 18th rising edge of ``clk`` at
which ``rst_n`` is high after a core reset (the first such edge after the
last fall of ``rst_n`` counts as 1). The core leaves reset at the start of cycle 0. The core keeps a 16-bit
cycle stamp that is 0 in cycle 0, counts every cycle and wraps. The stamp
appears in every response (section 4.4), so that the host and the testbench
know the cycle in which a command took effect.

2.2 Latency
-----------

The count on ``adc_count`` in cycle ``t`` is the sample of cycle ``t``. Its
result is on ``dout_data`` in cycle ``t + 4``. The word on ``tx_in`` in cycle
``t`` is on ``tx_out`` in cycle ``t + 2``. Both hold in every cycle, with no
stall, in every mode of normal operation.

2.3 Difference and segment
--------------------------

For the sample of cycle ``t`` of phase ``p``:

* ``code = (count(t) - count(t-1)) mod 2**14``
* ``segment = code[13:8]``, the table address
* ``fraction = code[7:0]``

The sample of cycle ``t`` is valid when the counts of cycles ``t`` and
``t - 1`` were both captured outside reset, that is, ``t >= 1`` after a core
reset. ``dout_valid`` is high in cycle ``t + 4`` exactly when the sample of
cycle ``t`` is valid. The first valid output after a reset is therefore in
cycle 5. An invalid sample neither adapts nor writes the table, and
``dout_data`` is undefined while ``dout_valid`` is low.

2.4 Dither
----------

Each phase has a 31-bit Fibonacci LFSR ``s`` with polynomial x^31 + x^28 + 1.
Its next state is ``{s[29:0], s[30] ^ s[27]}``, and it advances every cycle
outside reset, so ``s(0)`` is the reset seed and ``s(1)`` its successor.
The dither output is registered, so
``adc_dither[p]`` in cycle ``c + 1`` equals ``s[30]`` in cycle ``c``, in
every cycle, reset included. While the core is in reset the LFSR is loaded
with the phase's reset seed, ``0x1ACE0001 + p``. A write of SEED loads the
LFSR with the written value, which holds in the write's stamp cycle ``S``,
so ``s(S) = SEED`` and ``adc_dither`` in cycle ``S + 1`` is ``SEED[30]``.

The sample of cycle ``t`` pairs with the dither bit ``b(t - D)``, the value on
``adc_dither[p]`` in cycle ``t - D``, where ``D`` is the value of DELAY in
cycle ``t``. The signed dither is ``d = +1`` for ``b = 1`` and ``d = -1`` for
``b = 0``. The block keeps the last 32 values of its own pin in a history
that is never reset, so the pairing holds across a core reset: ``b`` is
always the value that was on the pin.

2.5 Interpolation
-----------------

The table word of a segment holds the fields in the following table.

==========  ========  ========  ===========================================
Field       Bits      Type      Meaning
==========  ========  ========  ===========================================
offset      [63:48]   signed    output at the segment's start
slope       [47:36]   unsigned  output step over the segment, 0 to 4095
acc1        [35:20]   signed    sum of ``e``
acc2        [19:4]    signed    sum of ``q``
hits        [3:0]     unsigned  hits since the last step
==========  ========  ========  ===========================================

The output of the sample of cycle ``t`` is

``y = sat16(offset + floor((slope * fraction + 128) / 256) - A * d)``

where ``A`` is the value of AMPLITUDE in cycle ``t + 2`` and ``sat16`` clamps
to -32768 and 32767. The offset and slope are those of the table word that
the sample reads, as defined in section 2.7.

2.6 Adaptation
--------------

A valid sample adapts when CONTROL.freeze was 0 in its cycle ``t``. An
adapting sample updates its segment's word as below, in sample order, and
writes it back. With ``FB = LMS_FRACTION_BITS`` (5 to 8, planned 8):

* ``e = y * d``, 17 bits signed
* ``f = fraction`` with its low ``8 - FB`` bits cleared
* ``q = floor(e * f / 256)``
* ``sum1 = sat16(acc1 + e)``, ``sum2 = sat16(acc2 + q)``
* when ``hits`` is below 15: ``acc1 = sum1``, ``acc2 = sum2``,
  ``hits = hits + 1``, offset and slope unchanged
* when ``hits`` is 15 (the sixteenth hit): ``offset = sat16(offset + (sum1 >>> k))``,
  ``slope = clamp(slope + (sum2 >>> k), 0, 4095)``, ``acc1 = acc2 = 0``,
  ``hits = 0``

Here ``k`` is the value of STEP in cycle ``t + 7`` and ``>>>`` is an
arithmetic shift. The word that an adapting sample updates includes every
write of every earlier sample of its phase and every preload word written
before it (accumulation sees every earlier sample exactly). A frozen sample
reads the table but never writes it and never counts a hit.

2.7 Delayed visibility
----------------------

The write of the adapting sample of cycle ``m`` is held in the lane's write
register in cycle ``m + 8`` and is in the table from cycle ``m + 9``. The
offset and slope used in section 2.5 by the sample of cycle ``t`` are those
of the word after every write held in the write register in cycle ``t + 2``
or earlier. The output of sample ``t`` therefore includes the steps of the
adapting samples of cycles ``t - 6`` and earlier, and not those of
``t - 5`` to ``t - 1``, though the word that sample ``t`` writes back
includes them. This visibility delay of six samples is part of the LMS
definition.

A preload word is held in the write register in the cycle given by the
preload's stamp rules in section 4.5, and is visible in the same way.

2.8 Saturation summary
----------------------

Every sum in sections 2.5 and 2.6 saturates or clamps as stated there and
never wraps. ``e`` and ``q`` never overflow their widths.

3. Registers
============

Each phase has the registers in the following table. A register packet names
the phase in its header and the register by its address. A write outside the
range in the table is refused with status RANGE and changes nothing.

=======  ==========  ======  ================  ===========================  ========
Address  Name        Bits    Range             Function                     Read in
=======  ==========  ======  ================  ===========================  ========
0x00     CONTROL     [0]     0 to 1            freeze, 1 = frozen           ``t``
0x01     DELAY       [4:0]   8 to 31           dither delay ``D``           ``t``
0x02     AMPLITUDE   [14:0]  0 to 32767        dither amplitude ``A``       ``t + 2``
0x03     STEP        [3:0]   0 to 15           step shift ``k``             ``t + 7``
0x04     SEED        [30:0]  1 to 2**31 - 1    LFSR seed and state          (2.4)
0x05     SATURATED   [15:0]  write: 0 only     count of clipped samples     (3.1)
=======  ==========  ======  ================  ===========================  ========

The last column gives the cycle, relative to the sample's cycle ``t``, whose
register value the sample uses. The data word of a write is an unsigned
32-bit value that must lie in the range. A read returns the value
zero-extended. A read of SEED returns the value last written, or the reset
seed, and not the running LFSR state. Every other address is refused with
status RANGE. SATURATED exists from release 1.2 on. In release 1.0 and 1.1
address 0x05 is refused with RANGE like any other unknown address.

A core reset sets every phase to CONTROL = 1, DELAY = 8, AMPLITUDE = 0,
STEP = 8, SEED = ``0x1ACE0001 + p`` and SATURATED = 0.

A write that succeeds holds its new value from its stamp cycle ``S`` on, so
a sample uses the new value exactly when the cycle given in the last column
is ``S`` or later.

3.1 Saturation count
--------------------

SATURATED counts the clipped samples of its phase, so that the host can see
overdrive at the converter input or a table that has run away. A valid
sample is clipped when ``sat16`` of section 2.5 changed its value, that is
when the sum before saturation lay above 32767 or below -32768. Every valid
sample counts, whether its phase is frozen or adapting. A sample that is not
valid (section 2.3) never counts.

The value of SATURATED in cycle ``c`` is the number of clipped samples of
cycles ``t <= c - 5`` since the last clear, and it holds at 65535. A read
returns the value in its stamp cycle, zero-extended.

A write of 0 clears the count. The register holds 0 in the write's stamp
cycle ``S``, so the clear wins over the sample of cycle ``S - 5``, which is
never counted, and the samples of cycles ``S - 4`` and later count. A write
of any other value is refused with RANGE and changes nothing. A core reset
clears every count, and a configuration reset changes none.

The count is exact wherever the sample's output is exact. Two cases are
free:

* a sample that may read the old or the new word inside a preload window
  (section 4.5) may or may not count
* a core reset does not clear the tables, so a sample that reads a segment
  not loaded since power-up has no defined output. The count of a phase is
  defined only from a clear made after every segment that its samples read
  has been loaded.

4. Configuration packets
========================

4.1 Framing
-----------

Requests arrive on ``s_axis`` and responses leave on ``m_axis``, both
AXI4-Stream with 32-bit words, ``tlast`` on the last word of a packet and no
other sideband. The block executes requests one at a time in arrival order
and sends exactly one response for each, in the same order. Every response
has two words: a status word and a data word, with ``tlast`` on the data
word. The block may hold ``s_axis_tready`` low at any time, for example while
a command executes or a response waits for ``m_axis_tready``. While a
response waits on ``m_axis``, the block still takes every word of the next
request, and then holds ``s_axis_tready`` low until the waiting response is
taken. At the rated clocks, with ``m_axis_tready`` high and no reset, the
status word of a request is on ``m_axis`` at most 8 ``cfg_clk`` cycles after
the edge that took its last word, and ``s_axis_tready`` is low for at most
7 cycles while a word is offered, because a request takes two edges to be
sent, four to see the acknowledge (three core cycles and two synchronizer
stages) and one to load the response, and one edge more where the previous
command's acknowledge falls just after an edge.

4.2 Request header
------------------

The first word of every request is a header with the fields in the following
table.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[31:28]    command: 0x1 register write, 0x2 register read, 0x3 table preload
[27]       ignored
[26:24]    phase
[23:16]    tag, returned in the response
[15:8]     preload: number of segment words, 1 to 64; else ignored
[7:0]      register commands: register address; preload: [5:0] first segment, [7:6] ignored
=========  ==========================================================

The packet lengths are given in the following table.

================  ==========================================  ==============
Command           Words after the header                      Total words
================  ==========================================  ==============
register write    one data word                               2
register read     none                                        1
table preload     two per segment word, low half first        1 + 2 x count
================  ==========================================  ==============

A preload writes segments ``first``, ``first + 1`` and so on, modulo 64.
The low half of a segment word is bits [31:0] and the high half bits
[63:32].

4.3 Response
------------

The status word has the fields in the following table.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[31:28]    command field of the request, as received
[27:24]    status code
[23:16]    tag of the request
[15:0]     stamp, the core cycle defined in 4.5, or 0
=========  ==========================================================

The data word is the register value for a successful read, the number of
segment words written for a preload (whatever its status), and 0 otherwise.

The status codes are given in the following table, with what each leaves
changed.

====  ============  =====================================================  ====================
Code  Name          Cause                                                  Effect
====  ============  =====================================================  ====================
0x0   OK            command executed                                       as commanded
0x1   COMMAND       command field not 0x1, 0x2 or 0x3                      none
0x2   LENGTH        ``tlast`` early or late                                preload: words written
0x3   RANGE         unknown address, value out of range, count 0 or > 64   none
0x4   NOT_FROZEN    preload to a phase whose CONTROL.freeze is 0           none
0x5   CORE_RESET    a core reset ended the command                         see 5.1
====  ============  =====================================================  ====================

The checks are made in the order of the table: a packet with an unknown
command is only checked for its end, and a register packet of the wrong
length is refused with LENGTH whatever its address or value. The length of
a preload is checked against 1 + 2 x count with the count as received, so a
preload header with count 0 and ``tlast`` is refused with RANGE, and a
preload that is refused for its count or its freeze state but ends at the
wrong word is refused with LENGTH, with 0 in its data word. A core reset
never changes the status of a packet refused with COMMAND, LENGTH or RANGE.
A preload cut by a core reset whose packet also ends at the wrong word is
answered LENGTH with the number of segment words written before the reset,
and with the stamp of the last of them, counted before the reset. A packet
that ends with an error is always consumed up to its ``tlast``, and the next word
is taken as a header.

4.4 Preload rules
-----------------

A preload is accepted only while its phase is frozen. The block then waits
until the phase has no adapting sample in flight (at most nine cycles after
the freeze took effect) before the first write, and writes each segment word
as soon as both of its halves have arrived. When ``tlast`` comes early, the
block stops at the last complete segment word, discards an odd low half and
answers LENGTH with the number written. When ``tlast`` comes late, every
announced word has been written, the extra words are discarded, and the
answer is LENGTH with the full count. A preload packet whose header carries
``tlast`` and a count of 1 to 64 writes nothing and is answered LENGTH
with 0. The host resends a
preload that ended with an error.

4.5 Stamps
----------

The stamp is the core cycle, modulo 2**16, given in the following table. It
is 0 for every status other than OK and LENGTH, and for LENGTH on a preload
that wrote nothing.

=======================  ==================================================
Command                  Stamp
=======================  ==================================================
register write           first cycle in which the register holds the new value
register read            cycle in which the register was read
preload (OK or LENGTH)   cycle in which the last word written is in the write register
=======================  ==================================================

Every preload word is in the write register in a cycle that is later than
the previous word's and no later than the stamp. The cycles in between are
free. A valid sample of its phase
whose cycle ``t + 2`` falls inside the preload, from the cycle after the one
in progress at the ``cfg_clk`` edge that accepted the request's header up to
the cycle before the stamp, and whose segment is one of
the preloaded segments, may read either the old or the new word: the order
is free. Every other sample reads exactly as section 2.7 says. Such a
sample may or may not count in SATURATED (section 3.1).

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` going low puts the core in reset from the cycle that begins with
the next rising edge of ``clk`` (cycle ``R``), or with the one after where
the fall comes within a flip-flop's setup time of that edge. Cycle ``R``
still runs normally, and the registers hold their reset values from cycle
``R + 1``. The core is held in reset for at least 16 cycles, so that a pulse
of any length is seen, and leaves it at cycle 0 of section 2.1. A core
reset:

* sets the registers of section 3 to their reset values and the LFSRs to
  their reset seeds
* discards every sample in flight: ``dout_valid`` is low from cycle
  ``R + 1`` to cycle 4 after the reset
* performs no table write in cycle ``R`` or later, so the table holds every
  write of the samples of cycles ``R - 9`` and earlier and of preload words
  held in the write register in cycle ``R - 1`` or earlier
* keeps the tables, the dither history and the transmit pipe, which runs on
  through the reset

``s_axis_tready`` changes only after rising edges of ``cfg_clk``, as for
any other transfer. It falls after the first rising edge of ``cfg_clk``
after the fall of ``rst_n``, or after the second where the fall comes
within a flip-flop's setup time of the first, and stays low while the core
is in reset. The port can therefore still take a word at the first edge
after the fall, or at the first two, and takes none after them. A word
offered from then on stays on ``s_axis`` and is taken at the first edge
after the reset at which ``s_axis_tready`` is high (section 5.4). A word
taken at those edges comes after the reset began, so its command is
answered as below, and the rest of its packet is taken after the reset.
``m_axis`` is not affected, so a response that was being sent completes.

A command is outstanding from the acceptance of its header until its status
word is on ``m_axis``. A core reset ends the command that the configuration
side has outstanding with status CORE_RESET. Such a command is never
executed after the reset, although it may have been executed before it. A
command whose last word was taken but not yet passed to the core when the
reset began always gets CORE_RESET, and so does one whose last word is taken
after the reset began, unless it is refused. A command whose result had
already crossed back when the configuration side saw the reset gets its
normal response instead, so either answer is correct for a command in
flight at a core reset. A preload in progress is consumed to its ``tlast``
after the reset, without further writes, and its data word gives the number
of segment words written.

5.2 Configuration reset
-----------------------

``cfg_rst_n`` going low drops ``s_axis_tready`` and ``m_axis_tvalid`` at
once, through a gate from the pin's synchronizer, so a word offered on
``s_axis`` is not taken and a response word on ``m_axis`` is not sent. The
configuration side samples the fall at the next rising edge of ``cfg_clk``,
or at the one after where the fall comes within a flip-flop's setup time of
it, and its registers hold their reset values from the edge that follows.
The side leaves reset at the 17th rising edge of ``cfg_clk`` at
which ``cfg_rst_n`` is high (the first such edge counts as 1), so that a
command that the core had taken before the reset has finished and its
handshake has returned to rest. A configuration reset:

* clears the request parser, the response builder and the configuration side
  of the command handshake
* leaves every core register, the tables and the sample path unchanged
* drops the response of a command whose request was raised before the
  registers were reset. That command may still execute in the core, before
  the configuration side leaves reset, and of a preload a leading run of its
  complete segment words may be written.

``s_axis_tready`` and ``m_axis_tvalid`` are low while the configuration side
is in reset. The core needs only ``clk``, so ``cfg_clk`` may be stopped while
``cfg_rst_n`` is held low, once three rising edges of ``cfg_clk`` have come
after the fall. ``cfg_rst_n`` must also reset the host's stream interfaces, so
that both ends abandon their open packets: the first word that the block
takes after the reset is a header, and the host discards a response that the
reset cut short.

5.3 Both resets
---------------

When ``rst_n`` and ``cfg_rst_n`` are both asserted, at once or one during
the other, each has the effect given in 5.1 and 5.2. The command that the
configuration side has outstanding gets no response. It may have executed
before the core reset, but every register holds its reset value from cycle
``R + 1``. ``s_axis_tready`` stays low until both sides have left reset.

5.4 First access after a reset
------------------------------

A request whose header is offered while ``s_axis_tready`` is low, and which
is therefore taken in the first ``cfg_clk`` cycle after ``s_axis_tready``
rises, is accepted and executed normally. After a core reset it sees the
reset values of section 3, so a read returns them and a preload is accepted
because every phase is frozen. SATURATED is the exception: it counts from
the first valid sample after the reset (section 3.1), so a read in the
first cycles after a reset can return a count above 0. On the sample side the first valid sample
after a core reset is that of cycle 1 (section 2.3).

6. Concurrent requests
======================

Two requests can meet on one table segment, one register or one port. The
block executes commands one at a time (section 4.1), so two commands never
meet in the core. The cases that remain set a command or a reset against
the sample path, or two resets against each other. Their outcomes are given
in the following table, with the section that decides each one and the
bench runs that show it (tb/README.rst). A check named in parentheses is a
``REACH`` item of that run. Where the order is free, either outcome is
correct.

====  ================================  ====================================================  ========  ========================
Case  Requests                          Outcome                                               Section   Runs
====  ================================  ====================================================  ========  ========================
1     two adapting samples on one       the later sample updates the word that holds the      2.6       hazards
      segment, back to back             write of the earlier one
2     an adapting write and a later     the output uses the writes of samples ``t - 6`` and   2.7       hazards
      sample on the segment             earlier, and the word written back includes them all
3     adapting writes and a preload     the preload is taken only while the phase is          4.4, 2.6  freeze_preload,
      of the same segment               frozen and writes its first word after every                    collisions
                                        adapting write of the phase, so the preloaded word              (preload_after_adapt)
                                        stands.
                                        The first adapting sample after the unfreeze
                                        updates the preloaded word
4     a frozen sample and a preload     the order is free while the sample's cycle            4.5       freeze_preload,
      word on its segment               ``t + 2`` lies inside the preload                               collisions
5     a preload of one phase and the    independent, because each phase has its own table     3, 4.2    freeze_preload,
      samples of another phase          and registers and a command changes only the phase              collisions
                                        in its header                                                   (other_phase_adapting)
6     a register write and the          a sample uses the new value exactly when the cycle    3         collisions
      samples in flight                 in the last column of the register table is the                 (amplitude_edge,
                                        write's stamp cycle or later                                    delay_edge,
                                                                                                        control_edge),
                                                                                                        workload, dither
7     a sixteenth hit and a write of    the step uses STEP of cycle ``t + 7``, so the new     2.6, 3    collisions (step_edge)
      STEP                              value applies when ``t + 7`` is the stamp cycle or
                                        later
8     a write of CONTROL and a preload  the preload is checked against the freeze state       4.1, 4.4  freeze_preload, errors,
      of that phase in the next packet  that the write leaves                                           collisions
9     a write and a read of one         the read returns the written value, because its       4.1, 4.5  collisions
      register in consecutive packets   stamp is later than the write's                                 (read_after_write)
10    a read of SEED and the running    the read returns the value last written, or the       3         dither, collisions
      LFSR                              reset seed, and never the LFSR state
11    a write of SEED and the LFSR      the written value holds in the stamp cycle            2.4       dither
      step of the same cycle
12    a write of DELAY and the dither   each sample pairs with ``b(t - D)`` for D of its own  2.4       dither, collisions
      pairing                           cycle, so two samples may pair with one bit and a               (delay_edge)
                                        bit may be skipped
13    a core reset and the adapting     writes of samples of cycles ``R - 9`` and earlier     5.1       core_reset, resets
      writes in flight                  are in the table, and later ones are dropped
14    a core reset and a preload in     words held in the write register before cycle ``R``   5.1       core_reset, errors,
      progress                          are in the table. The rest of the packet is                     resets
                                        consumed without writes and answered CORE_RESET
                                        with the number written
15    a core reset and an outstanding   CORE_RESET or the normal response, and never an       5.1       core_reset, resets
      read or write                     execution after the reset
16    a request offered during a core   ``s_axis_tready`` is low from the second or third     5.1, 5.4  resets (first_access)
      reset (read, write or preload)    ``cfg_clk`` edge after the fall of ``rst_n`` to
                                        cycle 0, and the request is then executed against
                                        the reset values
17    a core reset and a response       the response is held and completes unchanged          5.1       resets (held_response)
      waiting on ``m_axis``
18    a configuration reset and an      the response is dropped and the command may still     5.2       cfg_reset, resets
      outstanding command               execute in the core
19    a configuration reset in          both ends abandon the packet and the next word is a   5.2       cfg_reset, resets
      mid-packet                        header. Preload words written before the reset stay
20    both resets                       each has its own effect, no response is given for     5.3       resets
                                        the outstanding command, and ``s_axis_tready``
                                        rises after both sides have left reset
21    a reset and the transmit bus      the transmit pipe runs on through either reset        5.1, 5.2  every run
22    a configuration reset and the     the samples, tables and core registers are            5.2       cfg_reset, resets
      sample path                       unchanged
23    a response waiting on ``m_axis``  the block may hold ``s_axis_tready`` low until the    4.1       every run
      and the next request              response is taken, and the order of responses is
                                        kept
24    a clear of SATURATED and the      the clear wins over the sample of cycle ``S - 5``,    3.1       saturated
      clipped samples in flight         and the samples of cycles ``S - 4`` and later count             (clear_edge)
25    a preload and the count of a      a sample whose output is free in the preload window   3.1, 4.5  saturated
      sample that reads its segment     may or may not count, so counts are checked only                (preload)
                                        from a clear after the preload
26    a read of SATURATED and the       the read returns the count of the samples of cycles   3.1       saturated
      count moving                      ``t <= S - 5`` since the last clear                             (moving_read)
====  ================================  ====================================================  ========  ========================

7. Test mode
============

In test mode (``scan_mode = 1``) the reset synchronizers pass the reset pins
through, the table write enables are held off, and the clock gates are
opened by ``scan_en``. The scan chains are inserted during implementation and
are not part of the functional specification.
