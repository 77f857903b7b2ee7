Mackenzie-SRP interface
=======================

Mackenzie-SRP takes one window of spectrum at a time (32 fiber channels by 64
complex bins), steers it to 256 candidate sources and reports the strongest
one, refined between grid points. Everything in this document is what can be
seen at the ports, so a testbench can be written from it alone. The block has
one clock, ``clk``, with a period of 889 ps (1.125 GHz). All signals are
sampled on its rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - south
     - scan test mode, static, 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in normal operation
   * - ``bist_mode``
     - in
     - 1
     - south
     - run memory BIST after reset, static
   * - ``in_valid``
     - in
     - 1
     - west
     - input beat present
   * - ``in_ready``
     - out
     - 1
     - west
     - input beat taken when ``in_valid`` and ``in_ready`` are high
   * - ``in_config``
     - in
     - 1
     - west
     - high for a configuration packet, low for a sample
   * - ``in_data``
     - in
     - 32
     - west
     - sample (I in 31:16, Q in 15:0, two's complement) or configuration data
   * - ``in_channel``
     - in
     - 5
     - west
     - sample channel, or configuration address field
   * - ``in_bin``
     - in
     - 6
     - west
     - sample bin, or configuration address field
   * - ``in_window``
     - in
     - 8
     - west
     - sample window tag, or configuration register select
   * - ``out_valid``
     - out
     - 1
     - east
     - report present
   * - ``out_ready``
     - in
     - 1
     - east
     - report taken when ``out_valid`` and ``out_ready`` are high
   * - ``out_data``
     - out
     - 64
     - east
     - window report, error report or BIST status
   * - ``scan_in``
     - in
     - 16
     - west
     - scan chain inputs, used only with ``test_mode`` high
   * - ``scan_out``
     - out
     - 16
     - east
     - scan chain outputs

Both streams follow the usual valid/ready rule. A beat is transferred in a
cycle where valid and ready are both high. ``out_valid`` never falls and
``out_data`` never changes while a report waits for ``out_ready``. The source
on the west side may raise or drop ``in_valid`` at any time, and ``in_ready``
may fall while ``in_valid`` is high. Both ``in_ready`` and ``out_valid`` come
straight from registers.

Windows
-------

A window is 2,048 samples with one window tag, sent in channel-major order:
channel 0 bins 0 to 63, then channel 1 bins 0 to 63, and so on to channel 31
bin 63. Gaps between samples are allowed anywhere. The first sample of a
window is (channel 0, bin 0) and the last is (channel 31, bin 63).

For each window the block forms

.. code-block:: text

   beam(c, b)  = sum over ch of  X[ch][b] * W(c, ch, b)
   power(c)    = sum over b of   |beam(c, b)|^2

for the 256 candidates ``c = 64 * s + p`` (wave speed ``s`` 0 to 3, position
``p`` 0 to 63). ``X`` is the conditioned sample and ``W`` the phasor of the
delay ``D[c][ch]`` at bin ``b``. The arithmetic is exact and is given below,
so every report can be predicted bit for bit.

Conditioning
~~~~~~~~~~~~

Each sample ``x = (xI, xQ)`` is rotated by its channel's phase coefficient
``k = (kI, kQ)``:

.. code-block:: text

   pI = xI * kI - xQ * kQ        (33-bit signed, exact)
   pQ = xI * kQ + xQ * kI

If ``pI`` and ``pQ`` are both zero the conditioned sample is (0, 0).
Otherwise its angle is measured by a 14-step CORDIC in vectoring mode and
replaced by a unit phasor of 8-bit I/Q:

.. code-block:: text

   if pI < 0:  u = -pI, v = -pQ, z = 32768
   else:       u =  pI, v =  pQ, z = 0
   for i in 0 .. 13:
       if v >= 0:  u, v, z = u + (v >> i), v - (u >> i), z + A[i]
       else:       u, v, z = u - (v >> i), v + (u >> i), z - A[i]
   z = z mod 65536
   X = (COS[z >> 6], SIN[z >> 6])

``>>`` is an arithmetic shift (it rounds toward minus infinity), and the
right-hand sides use the values from before the step. ``A`` is
``round(65536 * atan(2^-i) / (2 * pi))``:

.. code-block:: text

   A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

``u`` stays below 2^33, so 35-bit signed registers hold it with margin.

The CORDIC angle is within 5 units (of 65,536 a turn) of the true angle of
``p`` whenever ``|p|`` is at least 2^14, against a table step of 64 units. A
full-scale coefficient (magnitude near 32,767) keeps ``|p|`` above 2^15 for
every sample but zero. With small coefficients the error grows (about 34
units at ``|p|`` = 2^10), so coefficients should be scaled to full range.

Phasor table
~~~~~~~~~~~~

Phases are 16-bit fractions of a turn. The phasor of phase ``z`` uses its top
ten bits ``n = z >> 6`` and a quarter-wave table of 256 entries, each at the
centre of its step:

.. code-block:: text

   S[j] = round(127 * sin(2 * pi * (j + 0.5) / 1024)),  j = 0 .. 255
   SIN[n]: quadrant q = n[9:8], j = n[7:0]
       q = 0: S[j]    q = 1: S[255 - j]    q = 2: -S[j]    q = 3: -S[255 - j]
   COS[n] = SIN[(n + 256) mod 1024]

``round`` is to the nearest integer, halves away from zero. The table never
gives -128, so every conditioned sample and phasor lies in [-127, 127].
``S[0]`` is 0 and ``S[255]`` is 127, so ``COS[0]`` is 127 and ``SIN[0]`` is 0.

Steering
~~~~~~~~

With the bin base ``K`` (a configuration register), the phasor of candidate
``c``, channel ``ch`` and bin ``b`` is

.. code-block:: text

   phase = (D[c][ch] * ((K + b) mod 65536)) mod 65536
   W = (COS[phase >> 6], SIN[phase >> 6])

and the complex product ``X * W`` is ``(xI*wI - xQ*wQ, xI*wQ + xQ*wI)``.
``beam`` is exact in 21-bit signed I and Q, ``|beam|^2 = I^2 + Q^2`` is exact
in 41 bits and ``power(c)`` is exact in 47 bits. The power kept for the
report is

.. code-block:: text

   P[c] = (power(c) + 2^14) >> 15

Both phasors have a magnitude of at most 127 * sqrt(2), so ``|beam|`` is at
most 32 x 32,258 and ``P`` stays below 2^32 without saturation.

Peak and refinement
~~~~~~~~~~~~~~~~~~~

The peak ``k`` is the candidate with the largest ``P``. On a tie the lowest
index wins. With ``p = k mod 64``:

- If ``p`` is 0 or 63, the offset is 0 and the flag is set.
- Otherwise ``a = P[k] - P[k-1]`` and ``b = P[k] - P[k+1]``, and the offset
  is ``128 * (a - b) / (a + b)`` truncated toward zero, with the flag clear.

Because the lowest index wins a tie, ``P[k-1]`` is below ``P[k]``, so ``a``
is at least 1 and ``b`` at least 0. The denominator is never zero and the
offset lies in [-127, 128], reaching 128 when ``P[k+1]`` equals ``P[k]``.

The offset is in units of 1/256 of a grid step, positive toward ``p + 1``. It
equals ``256 * (P[k-1] - P[k+1]) / (2 * (P[k-1] - 2 P[k] + P[k+1]))``, the
three-point parabolic fit.

Reports
-------

``out_data[63:62]`` gives the kind of report.

.. list-table:: Window report (kind 01)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 2'b01
   * - 61:54
     - window tag
   * - 53:46
     - peak candidate ``k`` (wave speed in 53:52, position in 51:46)
   * - 45:37
     - offset, 9-bit two's complement
   * - 36
     - flag: offset forced to zero (peak at position 0 or 63)
   * - 35:32
     - errors lost, saturating at 15, cleared once reported
   * - 31:0
     - peak power ``P[k]``

.. list-table:: Error report (kind 10)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 2'b10
   * - 61:54
     - window tag of the abandoned window
   * - 53:52
     - cause: 1 sample out of order, 2 window tag changed, 3 configuration
       packet inside a window
   * - 51:47
     - channel of the offending beat (``in_channel``)
   * - 46:41
     - bin of the offending beat (``in_bin``)
   * - 40:33
     - window field of the offending beat (``in_window``)
   * - 32:4
     - zero
   * - 3:0
     - errors lost, saturating at 15, cleared once reported

.. list-table:: BIST status (kind 11)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 2'b11
   * - 61:9
     - zero
   * - 8:0
     - one fail bit for each macro, 1 for a failed macro

The fail bits are in this order: 0 and 1 the conditioner's first bank (even
and odd channels), 2 and 3 its second bank, 4 to 7 the delay tables of wave
speeds 0 to 3, and 8 the power map.

Reports leave in this order. Window reports leave in window order, each in a
fixed cycle after its window's last sample, while ``out_ready`` is high. An
error report waits in a register of its own and leaves in a cycle in which no
window report is ready to go. A window report due in a later cycle does not
hold it back. The error register is free again once its report moves onto
``out_data``. If a second error is found while one waits, only the count of
lost errors is raised. The count is written into the next report of either
kind that moves onto ``out_data`` and is then cleared. An error lost in the
very cycle in which a report moves onto ``out_data`` is counted in the report
after it. For example, two errors on consecutive beats while a report waits on
``out_data`` with ``out_ready`` low give one error report, and either it or
the next window report carries a count of 1, depending on which reaches
``out_data`` first.

Latency and rate
----------------

The block steers one window in the window period ``P`` = 65,536 / ``LANES``
cycles, where ``LANES`` is the number of multiply lanes in a tile. The block
is built with two lanes, so ``P`` is 32,768 cycles. A four-lane build
(``LANES`` = 4) follows the same rules with its own ``P``, and its figures
are given beside the two-lane ones below. The testbench prints the lane
count of the block that it tests as ``lanes`` and the period as
``window_cycles``.

The latency is counted from the cycle in which a window's last sample is
transferred to the first cycle in which its report is on ``out_data`` with
``out_valid`` high. While ``out_ready`` is high it is the same for every
window, as given below, and the testbench prints it as ``latency_cycles``.

.. list-table:: Cycle counts (``T`` is the transfer of the latest window's last sample)
   :header-rows: 1

   * - Figure
     - Rule
     - Two lanes
     - Four lanes
   * - window period ``P``
     - 65,536 / ``LANES``
     - 32,768
     - 16,384
   * - latency, with ``out_ready`` high
     - ``P`` + 79, the same for every window
     - 32,847
     - 16,463
   * - latency limit
     - ``P`` + 96
     - 32,864
     - 16,480
   * - earliest transfer of the next window's last sample
     - ``T + P``
     - ``T`` + 32,768
     - ``T`` + 16,384
   * - configuration packet held until (see "Configuration")
     - ``T + P`` + 128
     - ``T`` + 32,896
     - ``T`` + 16,512
   * - BIST run (see "Memory BIST")
     - under 12,000
     - 2,826
     - 2,826

The testbench measured the latency and BIST figures in run R19 at two lanes
and in run R14 at four, with a spread of 0 over every window.

Samples are taken at up to one a cycle, so a window can arrive in 2,048
cycles, and the block accepts the next window while the previous one is
steered. The reports of back-to-back windows therefore come exactly ``P``
apart. ``in_ready`` is low while a last sample would come before ``T + P``.
For example, at two lanes a last sample offered at ``T`` + 32,767 is
transferred at ``T`` + 32,768, and one offered at ``T`` + 32,768 is
transferred at once. This holds after any sample of channel 31, bin 62, in a
window or not, and whatever beat follows it. ``in_ready`` also stays low until
the input buffer is empty.

Back-pressure
-------------

The input has a two-entry buffer, and the rules below that hold a beat act
at its head. A held beat waits there, at most one more beat is transferred
behind it, and ``in_ready`` then stays low until the held beat moves on.

A window's first sample moves on only while fewer than three windows are
outstanding. A window is outstanding from the time its first sample moves on
until its report has been transferred on the east port, or until it is
abandoned. A first sample held by this rule moves on within 8 cycles after
the transfer of the report that brings the count under three. The output
queue has four entries, so a long stall of ``out_ready`` holds the input and
never loses a report. While ``out_ready`` is low the reports wait in the
queue in order, and once it rises they leave one a cycle. Only the fixed
latency depends on ``out_ready`` being high.

Sequence errors
---------------

The block checks every beat against the order above. The check runs first on
every beat, including configuration packets. A packet held at the head is
checked when it moves on.

.. list-table::
   :header-rows: 1

   * - State
     - Beat
     - Outcome
   * - waiting
     - sample (0, 0), any tag
     - a new window starts with this tag
   * - waiting
     - any other sample
     - discarded, no report
   * - waiting
     - configuration packet
     - handled as a configuration packet
   * - in a window
     - the next sample in order, same tag
     - taken into the window
   * - in a window
     - sample with another tag
     - window abandoned, error cause 2
   * - in a window
     - sample out of order, same tag
     - window abandoned, error cause 1
   * - in a window
     - configuration packet
     - window abandoned, error cause 3, then handled as a configuration packet

A sample with another tag that is also out of order gives cause 2. A sample
that abandons a window and is itself (0, 0) starts the next window,
under the usual rule for a first sample. So a window whose last samples were
lost costs one error report, and the window after it is still processed. Any
other offending sample is discarded. An abandoned window gives no window
report, and its samples are never steered.

Configuration
-------------

A configuration packet has ``in_config`` high. ``in_window`` selects the
register and ``in_channel`` and ``in_bin`` address it.

.. list-table::
   :header-rows: 1

   * - ``in_window``
     - Register
     - Address
     - ``in_data``
     - After reset
   * - 0x00
     - phase coefficient of channel ``in_channel``
     - channel
     - kI in 31:16, kQ in 15:0, two's complement
     - (32767, 0)
   * - 0x01
     - bin base ``K``
     - none
     - ``K`` in 15:0, 31:16 ignored
     - 0
   * - 0x04 to 0x07
     - delays of wave speed ``in_window[1:0]``
     - position ``in_bin``, channels ``in_channel`` with bit 0 cleared and set
     - delay of the odd channel in 31:16, of the even channel in 15:0
     - not cleared
   * - other
     - none
     - none
     - ignored
     - none

Every configuration packet, also one that selects no register, is held at
the head of the input buffer until ``P`` + 128 cycles (see "Latency and
rate") have passed since the transfer of the last sample of the latest
complete window before it. With no complete window since reset it is not
held. Every window before the packet has then finished steering, so the
packet applies exactly to the samples and windows that follow it. Seen at
the ports, a packet transferred before ``T + P`` + 128, where ``T`` is that
last sample's transfer, moves on exactly as one transferred at
``T + P`` + 128. For example, at two lanes a packet transferred at ``T`` + 32,895 lets
one more beat in at ``T`` + 32,896, and the beat after that is transferred
at ``T`` + 32,898 at the earliest, as it is behind a packet transferred at
``T`` + 32,896. Two packets to one register leave the later value.

The delay table keeps each position's 32 delays as four rows of eight. Row
``4 * p + g`` holds channels ``8g`` to ``8g + 7`` of position ``p`` and takes
four delay packets, for channel pairs ``4g`` to ``4g + 3``. The block stages
the words of one row and writes the row once all four words have arrived, in
any order, and the staging is then empty again. A second word for the same
pair replaces the staged one. A delay word for any other row, also one of
another wave speed, discards the staged words and starts staging its own row.
Nothing else discards them but reset, so a coefficient or bin base packet in
between does not. A row is only ever written whole, and a partial update
changes nothing. A row written twice keeps the later words. The delay tables
are not cleared by reset, and a BIST run or a scan test leaves other data in
them, so they must be written after power-up, after BIST and after scan.

Reset
-----

``rst_n`` is asynchronous at the pin and is synchronized inside. It must stay
low for at least four periods of ``clk``. The logic behind the ports is reset
after the ports are closed, and the ports open only once all of it has left
reset, so no port takes a transfer while the logic behind it is in reset.

The timing is counted in rising edges of ``clk``. Take the first edge at which
``rst_n`` is sampled low as edge 0. ``in_ready`` and ``out_valid`` are low
after edge 3 at the latest. Take the first edge at which ``rst_n`` is sampled
high again as edge 0 of the release. ``in_ready`` stays low through edge 7
and is high after edge 8 (unless a rule below holds it), so the first beat
can be taken at edge 9, and it is taken normally.

A reset drops the windows and reports in flight. A window in progress is lost
without an error report, and a report that has not been transferred by edge 3
of the reset is dropped (one transferred by then has been delivered). A beat
can still be transferred at edges 0 to 3. A sample taken then has no effect. A
configuration packet taken at edge -1, at edges 0 to 3, or still waiting in
the input buffer at edge 0 may or may not take effect, and every other one
has. This matters only for a delay packet that completes a row, because the
delay tables keep their contents through reset.

Reset clears every control state and the configuration registers, which
return to the values in the table above. It does not clear the memories.
After reset the block waits for a window's first sample.

Memory BIST
-----------

With ``bist_mode`` high the block runs March C- on all nine memories after
reset and sends one BIST status report. No sample or configuration packet is
taken while ``bist_mode`` is high. The run takes a fixed number of cycles
(see "Latency and rate"), counted from edge 0 of the release (see "Reset")
to the first edge at which ``out_valid`` is sampled high with the status
report. The testbench prints this as ``bist_cycles``. If ``out_ready`` is
low then, the report waits on ``out_data`` as any other report does.
``bist_mode`` may change only while ``rst_n`` is low, and normal operation
needs a reset with ``bist_mode`` low.

March C- is the sequence ``up(w0)``, ``up(r0, w1)``, ``up(r1, w0)``,
``down(r0, w1)``, ``down(r1, w0)``, ``up(r0)`` over addresses 0 to 255, where
0 and 1 are all-zero and all-one words. Every memory has 256 words, so all
nine run the same 2,560 operations in step.

Scan
----

With ``test_mode`` and ``scan_en`` high, the 16 scan chains shift from
``scan_in`` to ``scan_out`` at up to 100 MHz. Each chain holds at most 3,000
flip-flops. The chain lengths and the order of their bits are given in the
note "BIST and scan" (section "Scan").

Where requests meet
-------------------

Only one beat is transferred a cycle, so a configuration packet and a sample
never arrive together. The rules above then settle every case in which two
requests meet on one register, memory or port, as listed here.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - phase coefficient
     - coefficient packet and a sample of the same channel
     - a sample taken before the packet uses the old coefficient and every
       sample taken after it the new one
   * - bin base, delay table
     - configuration packet and steering
     - cannot meet, since the packet waits until every complete window before
       it has been steered, and a window after it is steered only after its
       last sample
   * - delay staging
     - two words for the same pair
     - the later one is kept
   * - delay staging
     - a delay word for another row, also of another wave speed
     - the staged words are discarded and the new row is staged
   * - delay staging
     - a coefficient or bin base packet between the words of a row
     - the staged words are kept
   * - delay table
     - two complete writes of one row
     - the later row is kept
   * - any configuration register
     - two packets to it
     - the later value is kept
   * - corner-turn memory
     - sample write and steering read
     - cannot meet, since a window is written into one bank while the other
       is read, and steering of a bank starts after its last write
   * - power map
     - result write and neighbour read
     - cannot meet, since the reads end long before the next window's results
   * - input buffer
     - configuration packet and the window before it
     - the packet waits at its head (see "Configuration")
   * - input buffer
     - a window's first sample and the limit on outstanding windows
     - the sample waits at its head (see "Back-pressure")
   * - input buffer
     - a held first sample and the transfer of the report that frees it
     - the transfer comes first, and the sample moves on within 8 cycles
   * - input buffer
     - a window's last sample and the window period
     - ``in_ready`` stays low until ``T + P`` (see "Latency and rate")
   * - input buffer
     - beats of one stream
     - they move on in the order of their transfer, and none overtakes
       another
   * - output queue
     - window reports while ``out_ready`` is low
     - they wait in window order and leave one a cycle once it rises
   * - east port
     - window report and error report ready together
     - the window report goes first, and the error report waits
   * - east port
     - BIST status report and a window or error report
     - cannot meet, since nothing is taken at the west port while
       ``bist_mode`` is high
   * - east port
     - status report due while ``out_ready`` is low
     - the report waits on ``out_data`` until it is taken, and
       ``bist_cycles`` does not depend on ``out_ready``
   * - error register
     - a second error while one waits
     - only the lost-error count rises
   * - lost-error count
     - an error lost in the cycle in which a report moves onto ``out_data``
     - the error is counted in the report after it
   * - both ports
     - ``rst_n`` falls during a transfer
     - see "Reset"
