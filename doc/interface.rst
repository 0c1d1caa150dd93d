Sailingship-CE interface
========================

Sailingship-CE is the channel-fading engine of the constellation simulator.
It takes one I/Q sample per cycle from twelve satellite slots, delays the
history of every satellite along ``PATHS`` paths, multiplies each path by a
complex gain that the fading processor renews every 64 composite samples, and
emits one 16-bit I/Q composite sample every 12 cycles. This document gives
everything that can be seen at the ports and registers of release 1.3. The
behaviour is bit-exact against the reference model, which is ``model/`` with
the release 1.3 patch of ``eco/saturation/`` applied. Figures below are for
the built value ``PATHS = 4``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - compute clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - async
     - compute reset, active low
   * - ``sample_valid``
     - in
     - ``clk``
     - a sample is on ``sample_*`` in this cycle
   * - ``sample_slot[3:0]``
     - in
     - ``clk``
     - satellite slot of the sample, 0 to 11
   * - ``sample_i[11:0]``, ``sample_q[11:0]``
     - in
     - ``clk``
     - sample, two's complement Q1.11
   * - ``composite_valid``
     - out
     - ``clk``
     - high for one cycle with each composite sample
   * - ``composite_i[15:0]``, ``composite_q[15:0]``
     - out
     - ``clk``
     - composite sample, two's complement, LSB = 2^-12, held until the next
   * - ``hclk``
     - in
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - fabric reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs, each from a flop
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - eight scan chains, stitched by the flow; ``scan_out`` is low in the RTL

Every output is driven from a flop. ``test_mode`` and ``scan_en`` must be 0 in
functional use.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - quantity
     - bits
     - format
   * - samples and gains
     - 12
     - two's complement Q1.11
   * - tap products
     - 14
     - Q2.12, rounded half up
   * - path sums and the frame sum
     - 20
     - LSB = 2^-12, never overflows
   * - composite output
     - 16
     - frame sum saturated to -32767 to 32767
   * - filter state, powers, coefficients
     - 18
     - two's complement Q2.16
   * - sine table
     - 18
     - Q1.16, peak 65535
   * - Doppler phase and step
     - 24
     - unsigned phase, a full turn is 2^24
   * - uniforms
     - 16
     - LFSR bits, read unsigned by the Markov chains and signed by the noise

In the formulas, ``rnd(v, n)`` is ``floor((v + 2^(n-1)) / 2^n)``, which rounds
half up, and ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit two's
complement number.

Data path
---------

Sample input
~~~~~~~~~~~~

The generator sends the slots in the fixed order 0 to 11, one sample per
cycle, with no backpressure. A cycle with ``sample_valid`` low is a gap and can
fall anywhere, also inside a frame.

A frame is the run of samples with slots 0 to 11. The engine keeps its own
slot counter and uses ``sample_slot`` only to check it:

* After a compute reset the engine is not aligned, and it discards accepted
  samples until one carries slot 0. That sample starts a frame.
* While aligned, every accepted sample must carry the next slot. A sample
  with another slot (12 to 15 included) sets ``STATUS.slot_error``, the
  partial frame is dropped, and the engine is no longer aligned. If that
  sample carries slot 0 it starts a new frame at once; otherwise the engine
  discards samples until slot 0.
* A dropped frame gives no composite sample, writes no history that can be
  read later, and is not counted.

A frame is complete when its slot 11 is accepted. Complete frames are
numbered ``k = 0, 1, 2, ...`` from the last compute reset.

Paths and taps
~~~~~~~~~~~~~~

Every satellite ``s`` has ``PATHS`` paths. The tap ``(s, p)`` in frame ``k``
takes the sample of satellite ``s`` from frame ``k - d``, where ``d`` is its
delay of 0 to 41 frames, and multiplies it by the complex gain ``(gi, gq)`` of
the tap::

    re = rnd(x_i * gi, 10) - rnd(x_q * gq, 10)
    im = rnd(x_i * gq, 10) + rnd(x_q * gi, 10)

The tap contributes ``(re, im)`` only when all of these hold in frame ``k``,
and ``(0, 0)`` otherwise:

* the satellite is enabled (``SAT_ENABLE``) and the path is enabled
  (``PATH_ENABLE``);
* the satellite has valid gains (see the fading processor below);
* ``d`` is at most the satellite's history count and at most the lane's
  history count.

The satellite's history count is the number of complete frames since the
satellite was last enabled, saturating at 42. It is 0 in the frame in which
the satellite is enabled, and is 0 while it is disabled. Lane ``p`` runs in a
frame when some enabled satellite has path ``p`` enabled, and its history
count is the number of complete frames in which it has run without a break,
saturating at 42. A running lane records every enabled satellite, so the
output never depends on history that the engine has not written. At a delay
of 0 the tap uses the current sample.

The frame sum is the sum of all contributions of the frame, 12 x ``PATHS``
taps, in 20 bits. The composite sample is the frame sum clamped to -32767 to
32767, for I and Q separately. A sum above 32767 gives 0x7FFF, and a sum of
-32768 or below gives 0x8001, so 0x8000 never appears at the output. The
clipping is symmetric, so heavy clipping adds no DC offset, and you can
negate or conjugate any composite sample without overflow.

Output timing
~~~~~~~~~~~~~

The composite sample of frame ``k`` leaves 8 cycles after its slot 11: if
slot 11 is on the sample ports in cycle ``n``, ``composite_valid`` is high in
cycle ``n + 8``, with the new ``composite_i`` and ``composite_q``. Gaps after
slot 11 do not delay it. ``composite_valid`` is high for exactly one cycle per
complete frame and never otherwise. ``composite_i`` and ``composite_q`` hold
their value until the next composite sample, and are 0 after a compute reset.

At the full input rate this is one composite sample every 12 cycles, 9.58 Msps
at 115 MHz, with 48 taps per sample.

Settings
~~~~~~~~

``SAT_ENABLE``, ``PATH_ENABLE`` and ``PATH_DELAY`` are the settings. A write to
a setting is taken at once on the bus and held until the next frame starts,
then applied for the whole frame. So a frame never mixes settings. A settings
write takes effect in the first frame whose slot 0 is accepted after the
transfer has completed on the bus. If slot 0 arrives while the transfer is in
progress the order is free, and the write takes effect in that frame or the
next. Writes to several settings apply in the same frame when they all
complete before its slot 0. While no frame starts, writes stay pending and
``STATUS.settings_pending`` is 1. Reading a setting returns the value last
written.

A satellite is enabled in frame ``k`` when its ``SAT_ENABLE`` bit is 0 in
frame ``k - 1`` (or ``k`` is the first frame after a compute reset) and 1 in
frame ``k``. This is the enable event that the history counts and the fading
processor use. Only complete frames count for the enable event, the history
counts and a lane's run, so a dropped frame changes none of them.

Fading processor
----------------

Update schedule
~~~~~~~~~~~~~~~

The frames ``k = 64j + 63`` (``j = 0, 1, ...``) are the trigger frames, the
frames that complete every 64th composite sample. At the end of trigger frame
``64j + 63`` two things happen:

1. The gain swap. The active gains, which the taps read, are loaded with the
   pending gains, and each satellite's gains-valid bit is loaded with its
   pending-valid bit. Frames from ``64j + 64`` on use the new gains.
2. Update ``j`` starts. It steps every satellite that is enabled in the
   trigger frame, once, in ascending order of ``s``, and writes their gains
   into the pending gains. The swap at the next trigger frame makes them
   active.

A trigger frame with no satellite enabled starts no update, but its gain swap
still takes place. Gains therefore change only at the end of a trigger frame,
whatever the gaps in the input. The first gains after a compute reset are used
from frame 128.

An update takes at most 691 cycles (90% of the 768 cycles of 64 frames), so it
has always finished by the next trigger frame. If it has not, the engine sets
``STATUS.update_overrun``, skips that swap and that update (the active gains
stay as they are and no satellite is stepped), and swaps in the results of
the running update at the following trigger frame. ``UPDATE_CYCLES`` gives the
longest update since the compute reset.

Gains-valid bits
~~~~~~~~~~~~~~~~

Each satellite has a pending-valid bit and a gains-valid bit, both cleared by
a compute reset. When a satellite is enabled, both bits are cleared. An update
sets the pending-valid bit of a satellite that it steps, unless that
satellite has been enabled since the update's trigger frame. A tap of a
satellite whose gains-valid bit is clear contributes nothing. A newly enabled
satellite therefore stays silent until the swap that brings the gains of an
update triggered after its enable.

Enables, first updates and parameter writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update steps the satellites enabled in its trigger frame, whatever happens
to ``SAT_ENABLE`` while it runs. A satellite that is skipped draws no
uniforms, so the noise sequence depends only on the enables of the trigger
frames.

A satellite's first update after a compute reset or after an enable starts
from zero state: its Markov state is taken as clear, its filter state and its
Doppler phases as 0. The start-from-zero flag of each satellite is set by a
compute reset and by an enable, and is taken, together with the enables, at
the trigger frame. An enable after the trigger frame sets the flag for the
next update only.

An update reads the parameter RAM as it stands when it starts. A parameter
write that completes on the bus before the trigger frame's slot 11 is
accepted is seen by the update of that trigger frame; one that starts after it
is seen by the next update. Between the two the order is free. A write that
arrives during an update is held in the engine and written when the update
ends.

Per-satellite step
~~~~~~~~~~~~~~~~~~

For each satellite the update makes ``1 + 2 x PATHS`` draws of four uniforms,
in this order: the Markov draw, then one draw for each filter ``f = 0`` to
``2 x PATHS - 1``.

Uniforms. Four 32-bit Galois LFSRs, ``L0`` to ``L3``, are reset to
``0x00000001``, ``0x2545F491``, ``0x9E3779B9`` and ``0x7F4A7C15`` by a compute
reset and are never reset otherwise. A step of one LFSR is::

    out = state & 1
    state = state >> 1
    if out: state = state ^ 0x80200003

A draw steps each LFSR 16 times, then takes ``u_n = L_n[15:0]``.

Markov chain. The line-of-sight state is 0 (clear), 1 (shadowed) or 2
(blocked). With ``u = u0`` read unsigned, and the threshold word
``TH = THRESHOLD[s][x]`` of the current state ``x``::

    x_next = 0 if u < TH[15:0] else 1 if u < TH[31:16] else 2

Noise. ``w = u0 + u1 + u2 + u3``, each read signed, in 18 bits.

Filters. Filter 0 is the scintillation amplitude, filter 1 the scintillation
phase, and filters ``2p`` and ``2p + 1`` the I and Q of the diffuse path
``p`` (``p = 1`` to ``PATHS - 1``). Each keeps its last two outputs ``y1`` and
``y2``::

    y = sat(rnd(a1 * y1 + a2 * y2 + b * w, 16), 18)
    y2 = y1
    y1 = y

The coefficients ``(a1, a2, b)`` are the satellite's own for filters 0 and 1,
and the shared diffuse coefficients for the others.

Doppler phases. Each path keeps a 24-bit phase, advanced once per update by
its step: ``phi_p = (phi_p + STEP[s][p]) mod 2^24``. The gains use the new
phase.

Sine table. ``Q[i] = floor(65535 * sin(pi * i / 512) + 0.5)`` for ``i = 0`` to
256. For a 10-bit angle ``t``, with ``i = t mod 256``::

    SIN(t) = Q[i], Q[256 - i], -Q[i], -Q[256 - i]   for t div 256 = 0, 1, 2, 3
    COS(t) = SIN((t + 256) mod 1024)

Line-of-sight gain (path 0), with ``y_a`` and ``y_p`` the new outputs of
filters 0 and 1, ``x`` the new Markov state, ``P0`` the path power and
``LOS[x]`` the shared line-of-sight factor::

    m0 = sat(rnd(P0 * LOS[x], 16), 18)
    m  = sat(rnd(m0 * 65536 + m0 * y_a, 16), 18)
    t  = (phi_0 div 2^14 + floor(y_p / 2^8)) mod 1024
    gi = sat(rnd(m * COS(t), 21), 12)
    gq = sat(rnd(m * SIN(t), 21), 12)

Diffuse gain (path ``p >= 1``), with ``y_i`` and ``y_q`` the new outputs of
filters ``2p`` and ``2p + 1``::

    t  = phi_p div 2^14
    zi = sat(rnd(y_i * COS(t) - y_q * SIN(t), 16), 18)
    zq = sat(rnd(y_i * SIN(t) + y_q * COS(t), 16), 18)
    gi = sat(rnd(P_p * zi, 21), 12)
    gq = sat(rnd(P_p * zq, 21), 12)

Every product is 18 x 18 bits, and each sum is formed exactly before its one
rounding.

Registers
---------

The slave decodes ``haddr[11:0]``. Only 32-bit transfers to word addresses
are supported. Reserved bits read 0, and writes to read-only registers are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - address
     - register
     - access
     - fields
   * - 0x000 to 0x3FC
     - ``PARAM[0..255]``
     - RW
     - parameter RAM, see below
   * - 0x400
     - ``SAT_ENABLE``
     - RW
     - [11:0] satellite enables; a setting
   * - 0x404
     - ``STATUS``
     - RW
     - [4:0] status bits, see Status bits below
   * - 0x408
     - ``UPDATE_CYCLES``
     - RO
     - [15:0] longest fading update since the compute reset, in ``clk``
       cycles
   * - 0x40C
     - ``FRAME_COUNT``
     - RO
     - [15:0] complete frames since the compute reset, modulo 2^16
   * - 0x440 + 4s
     - ``PATH_ENABLE[s]``
     - RW
     - [PATHS-1:0] path enables of satellite ``s``; a setting
   * - 0x480 + 4s
     - ``PATH_DELAY[s]``
     - RW
     - [6p+5:6p] delay of path ``p`` of satellite ``s``; a value above 41 is
       stored as 41; a setting
   * - 0x800
     - ``BLOCK_ID``
     - RO
     - 0x5CE000PP, where PP is ``PATHS``
   * - 0x804
     - ``BLOCK_STATUS``
     - RO
     - [0] ``compute_in_reset``

``BLOCK_ID`` and ``BLOCK_STATUS`` are in the ``hclk`` domain. Every other
register is in the compute domain and is reached through the crossing.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 52

   * - bit
     - name
     - access
     - meaning
   * - 0
     - ``slot_error``
     - sticky, write 1 to clear
     - a sample carried another slot than the next one (Sample input)
   * - 1
     - ``update_overrun``
     - sticky, write 1 to clear
     - an update had not finished at a trigger frame (Update schedule)
   * - 2
     - ``settings_pending``
     - read-only
     - settings writes wait for the next frame start (Settings)
   * - 3
     - ``update_busy``
     - read-only
     - a fading update is running
   * - 4
     - ``output_saturated``
     - sticky, write 1 to clear
     - a composite sample was clipped

If the sample that causes the change is on the ports in cycle ``n``, a wrong
slot sets ``slot_error`` and slot 11 of a complete frame steps
``FRAME_COUNT`` in cycle ``n + 2``, and slot 11 of a trigger frame raises
``update_busy`` in cycle ``n + 4``. ``UPDATE_CYCLES`` changes in the cycle in
which ``update_busy`` falls.

``output_saturated`` is set when a composite sample is loaded whose frame sum
of I or Q lies outside -32767 to 32767, a sum of exactly -32768 included. It
is 1 from the ``clk`` edge at which ``composite_valid`` rises with that
sample. Only the frame sum of a complete frame counts. A partial sum outside
the range within a frame does not set the bit when the frame ends in range,
and a dropped frame, which gives no composite sample, does not set it either.

A write to ``STATUS`` clears each sticky bit whose data bit is 1 and leaves
the others, and the read-only bits ignore it. When the event of a sticky bit
and a write that clears it act in the same ``clk`` cycle, the event wins and
the bit stays 1. Seen from the bus, a clear and a clipped composite that
loads while the write is passing through the crossing meet in either order,
so the bit can then read 0 or 1. A clipped composite that loads after the
write has completed on the bus always sets the bit again. A compute reset
clears the three sticky bits, and a fabric reset leaves them as they are.

Parameter RAM map
~~~~~~~~~~~~~~~~~

The map fits 210 of the 256 words at four paths (234 at five). The other
words are plain storage. With ``P = PATHS``:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - word
     - contents
     - format
   * - ``P*s + p``
     - ``STEP[s][p]``, Doppler step
     - [23:0], signed, added modulo 2^24
   * - ``12P + P*s + p``
     - ``POWER[s][p]``, path power
     - [17:0] Q2.16
   * - ``24P + 3s + x``
     - ``THRESHOLD[s][x]`` for state ``x``
     - [15:0] first threshold, [31:16] second
   * - ``24P + 36 + 6s + c``
     - scintillation coefficients of ``s``
     - [17:0] Q2.16; ``c`` = 0 to 5 is amplitude a1, a2, b, then phase a1,
       a2, b
   * - ``24P + 108 + c``
     - shared diffuse coefficients
     - [17:0] Q2.16; ``c`` = 0 to 2 is a1, a2, b
   * - ``24P + 111 + x``
     - ``LOS[x]``, line-of-sight factor of state ``x``
     - [17:0] Q2.16

At four paths the regions start at words 0, 48, 96, 132, 204 and 207. Bits
above a field are stored and read back but not used. Doppler steps, powers,
thresholds and scintillation coefficients are per satellite. The diffuse
coefficients and the line-of-sight factors are shared, so that the map fits
256 words at five paths.

Bus transfers
~~~~~~~~~~~~~

The slave gives zero-wait OKAY responses to idle transfers and to
``BLOCK_ID`` and ``BLOCK_STATUS``. A transfer to the compute domain is passed
through the crossing and gets at most ten ``hclk`` wait states at the rated
clocks. A parameter read waits, in addition, for a running update to
end (up to about 700 ``clk`` cycles). A parameter write completes as soon as
the engine holds it, and waits only when an earlier parameter write is still
held. Transfers complete in order, and a read returns the result of every
write that completed before it.

These transfers end with the two-cycle ERROR response (``hreadyout`` low with
``hresp`` high, then both high): an address outside the map, ``hsize`` other
than word, ``haddr[1:0]`` other than 0, and any transfer to the compute
domain while ``BLOCK_STATUS.compute_in_reset`` is 1. The ERROR response
follows the address phase with no wait state. For a transfer that is already
waiting, it starts at the first ``hclk`` edge at which ``compute_in_reset`` is
1.

Resets
------

Both resets are asserted asynchronously and released through synchronizers
in their own domains. In scan test (``test_mode`` 1) the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum low
     - effect
   * - ``rst_n``
     - 10 ``hclk`` cycles (200 ns)
     - resets the compute domain: settings, status, history counts, the
       alignment, the frame count, gains-valid and pending-valid bits, the
       Markov states, the LFSRs and ``UPDATE_CYCLES``; sets every
       start-from-zero flag; leaves the parameter RAM undefined
   * - ``hresetn``
     - 4 ``hclk`` cycles (80 ns)
     - resets the AHB slave and the fabric half of the crossing; the compute
       domain runs on
   * - both
     - 10 ``hclk`` cycles
     - power-up reset

Compute reset alone. After a compute reset every setting, ``STATUS``,
``UPDATE_CYCLES`` and ``FRAME_COUNT`` read 0. The sample port ignores input
while ``rst_n`` is low and at the first two rising ``clk`` edges after it
rises, and ``composite_valid`` stays low. The sample at the third edge is the
first that counts, and the engine then waits for slot 0 as described above.
Within three ``hclk`` edges after ``rst_n`` falls
``BLOCK_STATUS.compute_in_reset`` is 1, and it clears on the fourth ``hclk``
edge after ``rst_n`` rises, so an address phase at that edge still sees 1.
While it is 1, every transfer to the compute domain ends with ERROR, including
one that was waiting for the crossing. A transfer that completed with OKAY
just before the flag was set may still be lost by the reset. The parameter RAM
is undefined after a compute reset, because the reset can interrupt a write,
so software must write every parameter word that it uses before enabling
satellites again. A transfer to ``BLOCK_ID`` or ``BLOCK_STATUS`` works
throughout.

Fabric reset alone. While ``hresetn`` is low and at the first two rising
``hclk`` edges after it rises, the slave ignores transfers and drives
``hreadyout`` high, ``hresp`` low and ``hrdata`` 0. Samples, composites and
updates go on. A transfer in flight is either carried out whole in the compute
domain or not at all, and gets no response. The first transfer to the compute
domain after the reset waits until the crossing is idle again. If the reset
cut off a parameter transfer that was waiting for an update, this lasts until
that update ends, as for a parameter read. ``BLOCK_ID`` and ``BLOCK_STATUS``
do not wait.

Both resets together have the effects of each.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - fabric write and fading update, on the parameter RAM
     - the update has the RAM; the write is held and written when the update
       ends; the update sees it only if it completed before the trigger
       frame's slot 11 (order free in between)
   * - fabric read and fading update, on the parameter RAM
     - the read waits for the update to end
   * - settings write and the frame pipeline
     - applied at the next frame start; order free when slot 0 arrives during
       the transfer
   * - gain swap and tap reads
     - the swap falls between the last tap of the trigger frame and the first
       tap of the next frame
   * - enable change and a running update
     - the update keeps the enables of its trigger frame; the enable takes
       effect for the taps at the next frame start and for the fading
       processor at the next trigger frame
   * - enable of a satellite and the swap in the same frame boundary
     - the enable wins: both valid bits of that satellite are cleared
   * - compute reset and a bus transfer
     - ERROR, or OKAY if the transfer completed before the flag was set; see
       Resets
   * - fabric reset and a bus transfer
     - carried out whole or not at all, with no response; see Resets
   * - sticky status event and a write of 1 to its ``STATUS`` bit
     - the event wins in the same ``clk`` cycle; seen from the bus the order
       is free while the write passes through the crossing (Status bits)
   * - two bus transfers
     - one at a time, in order

Releases 1.0 to 1.2
-------------------

Releases 1.0 to 1.2 differ from this description in two points:

* The composite sample is ``sat(sum, 16)``, the frame sum clamped to -32768
  to 32767. A frame sum of -32768 or below gives 0x8000, so -32768 itself
  passes unchanged. Sums above 32767 give 0x7FFF, as in release 1.3.
* ``STATUS`` bit 4 is reserved. It reads 0, and writing it has no effect.

Everything else at the ports and registers is the same, ``BLOCK_ID``
included.
