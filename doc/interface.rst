Ymir-EC interface
=================

This document gives what is seen at the ports and registers of ``ymir_ec``
and of its partition ``ymir_lane``. Together with the specification it is
enough to verify the block from.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, asynchronous, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register port clock, at most 100 MHz, asynchronous to ``clk``. It may run slower or stop, except while ``rst_reg_n`` is low.
   * - ``rst_reg_n``
     - in
     - 1
     -
     - south
     - register port reset, asynchronous, active low
   * - ``rx_valid``
     - in
     - 8
     - clk
     - west
     - one bit per lane
   * - ``rx_sample``
     - in
     - 80
     - clk
     - west
     - lane l in bits 10l+9 to 10l, two's complement
   * - ``ref_valid``
     - in
     - 2
     - clk
     - south
     - symbol strobe, one bit per port
   * - ``ref_symbol``
     - in
     - 48
     - clk
     - south
     - port p, pair q in bits 6(4p+q)+5 to 6(4p+q), THP output
   * - ``err_valid``
     - in
     - 8
     - clk
     - notch
     - lanes 0 to 3 on the notch's south edge, 4 to 7 on its west edge
   * - ``err_data``
     - in
     - 64
     - clk
     - notch
     - lane l in bits 8l+7 to 8l, decision error (see Rules for the equalizer)
   * - ``out_valid``
     - out
     - 8
     - clk
     - notch
     - same edges as the errors
   * - ``out_sample``
     - out
     - 96
     - clk
     - notch
     - lane l in bits 12l+11 to 12l, cancelled sample
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - south
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - south
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - resets from the pins, synchronizers bypassed
   * - ``scan_in``
     - in
     - 17
     -
     - south
     - chains 0 to 15 through lanes l = c div 2, chain 16 for ``clk_reg``
   * - ``scan_out``
     - out
     - 17
     -
     - south
     - chain outputs, inverted data (ASAP7 scan flops have QN only)

Lane l belongs to port p = l div 4. Each lane receives all four references of
its port: pair 4p+q is the lane's reference q.

Symbol traffic
--------------

Rules for the equalizer
~~~~~~~~~~~~~~~~~~~~~~~

The decision error is a two's complement number: the equalizer's input minus
its decision, in units of 16 ``out_sample`` LSBs. Echo that the lane leaves in
``out_sample`` therefore returns with its own sign, and the update of the
specification (coefficient plus sign(e) times the reference symbol) removes
it. An error of the opposite sign drives every coefficient away from the
echo until it saturates. The equalizer must deliver this polarity, and its
owner confirms it at integration.

The equalizer next door must also keep three rules, because the lane pairs
errors with samples by counting:

- Errors come in output order, one for each output sample, no later than the
  output strobe eight symbols after their sample's own at the pins.
- Errors follow the strobes' spacing rule: never in consecutive cycles, at most
  four in any nine cycles. An equalizer with a fixed latency keeps it, because
  the outputs keep it.
- The equalizer's error path shares the core reset. No error that answers an
  output sent before a core reset may reach ``err_valid`` after ``rst_n``
  rises, since the lane counts from zero after a reset and would pair it with a
  new sample. The equalizer therefore discards every error that it still owes
  (up to eight a lane) while ``rst_n`` is low. Waiting for them to drain is no
  substitute, because their deadline counts output strobes, and the strobes
  stop during the reset. ``rst_n`` must stay low for at least two ``clk``
  cycles, so that an equalizer that samples it on ``clk`` sees every core
  reset.

A strobe is a cycle with ``ref_valid[p]`` high. It carries the four reference
symbols of port p and, for each lane of the port, the receive sample with
``rx_valid[l]`` high in the same cycle. Strobes follow the rules of the
specification (never in consecutive cycles, at most four in nine). The lane
acts on ``ref_valid``. A cycle in which ``rx_valid[l]`` differs from its
port's ``ref_valid`` is counted in the lane's MISMATCH register, and the lane
then uses whatever ``rx_sample`` holds.

The cancelled sample of a strobe at the pins in cycle t appears with
``out_valid[l]`` in cycle t + 4, for every accepted strobe, without stalls.
``out_sample`` holds its last value between strobes. After a core reset its
value is not specified until the first output after the reset.

Each decision error on ``err_valid[l]`` belongs to the lane's next unanswered
sample, in output order. Its lag, the rules for dropping it and the update
that it makes are given in the specification. The update is visible in the
COEFFICIENT registers three cycles after ``err_valid`` at the pins.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all four stable until ``reg_ack`` is high.
2. The block carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid in every cycle in which ``reg_ack`` is high. For a
   write its value is not specified.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master may raise the next request in the
   cycle after it sees ``reg_ack`` low.

An access takes about five ``clk_reg`` cycles from the rise of ``reg_req`` to
``reg_ack``, with a two-flop synchronizer in each direction. A request that is not
acknowledged within 40 ``clk_reg`` cycles, outside a reset, is a fault.

Address bits 11 to 8 select the target: 0 the global registers, 1 to 8 lanes
0 to 7. Bits 7 to 0 select the register. An address that selects nothing reads
0, ignores writes and is acknowledged. No register changes on a read. Fields
marked ro ignore writes. Bits not listed read 0.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ID
     - ro
     - 31:0
     - 0x59454301
     - block identifier
   * - 0x001
     - SCRATCH
     - rw
     - 31:0
     - 0
     - free for software
   * - 0x002
     - LANES
     - ro
     - 3:0, 11:8
     - 8, SEGMENTS
     - lanes and segments per lane

Lane registers
~~~~~~~~~~~~~~

Lane l is at 0x100 + 0x100 l.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - rw
     - 0
     - 0
     - MANUAL: 1 stops the allocator's moves
   * -
     -
     - rw
     - 6:4
     - 2
     - STEP of the update, 0 to 7
   * -
     -
     - rw
     - 11:8
     - 8
     - INTEG_LOG2 (K), written values below 4 are stored as 4 and above 12 as 12. In release 1.1 a window that ends its fill with MANUAL = 0 integrates over 2^max(K, 7) errors, and K reads back as written (see Automatic allocation).
   * - 0x01
     - HYSTERESIS
     - rw
     - 27:0
     - 4096
     - margin by which a ranked entry's energy must exceed the smallest rating to take a segment; see Automatic allocation
   * - 0x02
     - DROPPED
     - ro
     - 15:0
     - 0
     - dropped errors, saturating at 65535
   * - 0x03
     - MISMATCH
     - ro
     - 15:0
     - 0
     - cycles with ``rx_valid`` unlike ``ref_valid``, saturating at 65535
   * - 0x04
     - SWEEPS
     - ro
     - 15:0
     - 0
     - completed sweeps, wrapping
   * - 0x05
     - CORRELATOR
     - ro
     - 1:0, 12:8, 17:16
     - 0
     - reference, window (0 to 28) and state (0 fill, 1 integrate, 2 energy); during a window's energy step it shows that window, though the next window's fill has begun
   * - 0x06
     - INFO
     - ro
     - 3:0
     - SEGMENTS
     - segments in the lane
   * - 0x10 + s
     - PLACEMENT s
     - rw
     - 1:0, 13:8
     - s mod 4, s div 4
     - reference q and offset index idx (d = 32 + 8 idx); idx above 56 is stored as 56; a write moves the segment
   * -
     -
     - ro
     - 31
     - 1
     - ACTIVE: the segment is not waiting for its window to fill
   * - 0x18 + r
     - RANK r
     - ro
     - 1:0, 13:8, 31
     - 0
     - reference, offset index and valid bit of ranked entry r (0 strongest)
   * - 0x20 + r
     - RANK_ENERGY r
     - ro
     - 27:0
     - 0
     - energy of ranked entry r
   * - 0x28 + s
     - RATING s
     - ro
     - 27:0
     - 0
     - rating of segment s at the last sweep end
   * - 0x40 + 8 s + j
     - COEFFICIENT s, j
     - ro
     - 31:0
     - 0
     - 18-bit coefficient of tap j, sign-extended

Registers for segments at or above SEGMENTS read 0.

Automatic allocation
~~~~~~~~~~~~~~~~~~~~

Automatic allocation (MANUAL = 0) is specified for correlator windows of 2^7
to 2^12 errors, with HYSTERESIS at 4096, its reset value. In release 1.0 a
window integrates over 2^K errors, so INTEG_LOG2 must be 7 to 12. In release
1.1 a window that ends its fill in automatic mode integrates over at least
2^7, so every INTEG_LOG2 may be used and 4 to 6 act as 7.

No settling time is specified. The closed-loop model runs of the run record
Automatic allocation against INTEG_LOG2 show what to expect in this range.
They start from the reset placement in automatic mode at HYSTERESIS 4096,
with SEGMENTS = 5, STEP 2 or 3, strobes 2, 2, 2 and 3 cycles apart, THP
symbols uniform from -32 to 31, up to 2 LSB of noise on ``rx_sample``, and
each error returned four strobes after its sample. A lane has settled at the
first sweep end from which its strongest clusters, as many as it has
segments, stay covered. No lane moved after it had settled. Cluster energies
are in RANK_ENERGY units.

.. list-table::
   :header-rows: 1

   * - Clusters on each lane's channel
     - K
     - Lanes
     - Sweep end at which the lanes settled
   * - Three to five of about 6,400 to 63,000, and in one channel type a sixth of about 14,000 that is left over (the three channel types of the bench runs, ``search-7`` to ``search-12``)
     - 7 to 12
     - 420
     - 1 to 4
   * - Five at random places, of about 6,400 to 40,000 (``search-7-spread``)
     - 7
     - 256
     - 1 to 5, two lanes at 5
   * - Five at random places, spread evenly from 6,400 to 63,000, and nothing else (``random-7``)
     - 7
     - 128
     - 2 to 5, two lanes at 5
   * - The same five, and two more of 1,000 and 2,000 (``random-7-weak``)
     - 7
     - 256
     - 1 to 11, 21 lanes after 4
   * - The same (``random-8-weak``)
     - 8
     - 192
     - 1 to 6, two lanes after 4

On channels of SEGMENTS clusters from 6,400 to 63,000 and nothing else, a few
lanes settle only at the fifth sweep end. Clusters weaker than HYSTERESIS on
the same channel slow the search, as the dead band below allows, and in
``random-7-weak`` two lanes were without their 6,400 cluster until the ninth
and the eleventh sweep end.

Below K = 7 the noise of a correlator window is too large for the search. In
the model runs ``search-4-5`` and ``search-6`` of release 1.0 no lane settled
within 12 sweeps at 4, 27 of 80 settled at 5, and at 6 one lane took 16
sweeps. Release 1.0 accepts INTEG_LOG2 values of 4 to 6 in both modes and
keeps the rules of the specification at them, but only manual allocation
(MANUAL = 1, segments placed through PLACEMENT) is specified there.

Release 1.1 holds the search to windows of at least 2^7 errors, with two
rules of the specification (Window length and Short windows):

- A window whose fill ends with MANUAL = 0 integrates over 2^max(K, 7)
  errors. Manual allocation keeps 2^K, as in release 1.0.
- A sweep end moves nothing if any window of its sweep integrated over fewer
  than 2^7 errors, for example in a sweep begun in manual mode at K = 4, even
  when MANUAL reads 0 at the sweep end. The next whole sweep decides.

At K = 4 to 6 in automatic mode a lane of release 1.1 therefore searches as at
K = 7, and the model runs ``search-4-6`` gave the figures of K = 7 on the same
channels (run record Automatic allocation against INTEG_LOG2, Release 1.1). A
lane switched in mid-sweep from manual mode at K = 4 to 6 to automatic mode
makes its first moves at the end of the first sweep that it runs whole in
automatic mode, so up to two sweeps after the switch.

HYSTERESIS sets a dead band. A ranked entry whose measured energy, noise
included, exceeds the smallest rating by more than HYSTERESIS takes that
segment, so a cluster weaker than HYSTERESIS can be placed. A segment keeps
its place against every cluster that does not beat its rating by HYSTERESIS,
so a lane can stay without such a cluster until a PLACEMENT write or a reset.
A segment that stands on noise or on a weak cluster is rated by the energy
measured there, which includes the noise of a window and, while clusters are
uncovered, their residual. HYSTERESIS must cover the noise excess of a settled
lane, which is the energy of the strongest ranked entry less the smallest
rating at a sweep end. The noise excess reached 445 at INTEG_LOG2 = 7
(``hold-4-7``) and 55 at 8, so 4096 leaves a factor of nine. At 256 segments
moved on noise (``hold-7-h256``), and at 8192 one lane of 40 never took its
weakest cluster (``search-7-h8192``).

Lane ports
----------

``ymir_lane`` has these ports. Its timing budgets are given in the partition
budgets of the constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low, from the top's distribution register
   * - ``rx_valid``, ``rx_sample``
     - in
     - 1, 10
     - receive strobe and sample
   * - ``ref_valid``, ``ref_symbol``
     - in
     - 1, 24
     - symbol strobe and the four references, q in bits 6q+5 to 6q
   * - ``err_valid``, ``err_data``
     - in
     - 1, 8
     - decision error
   * - ``out_valid``, ``out_sample``
     - out
     - 1, 12
     - cancelled sample, registered
   * - ``cfg_req``
     - in
     - 1
     - one-cycle access request
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 32
     - access, valid with ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - registered read data, valid from two cycles after ``cfg_req`` until the next request
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, reset bypass
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the lane's two chains

Resets
------

Cycles are counted at ``clk`` from the cycle in which a reset pin rises,
numbered 0, with the pin changing between clock edges.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least two ``clk`` cycles. While it is low, and
until the lanes leave reset, strobes and errors are ignored and ``out_valid``
is low from the first ``clk`` edge after ``rst_n`` falls. The reset clears the
history pointers and word count, the windows, coefficients, coefficient
energies, estimate queue (to four zeros), sample and error counts, correlator,
ranked table, ratings, allocator, the lane registers (to the reset values
above) and the global SCRATCH register. The macros keep their contents, but
nothing older than the reset is read.

The first strobe at the pins that is accepted is one in cycle 2. Strobes,
errors and mismatches in cycles 0 and 1 are ignored. The first accepted strobe
is symbol 0. This holds because the top's valid registers are reset by the
synchronized core reset, which has released by cycle 2, and the lanes' input
registers have no reset and are only ignored while the lanes are in reset (up
to cycle 3).

The core side of the register port starts no lane access before cycle 4, the
lanes' first cycle out of reset, so a request held through the reset reaches a
lane that can take it.

A register request that is pending, or arrives, during a core reset is held
unacknowledged and carried out after the reset. An access that the core side
had started but not finished when the core reset began is carried out again
from the start after the reset, so a read returns post-reset data and a write
lands after the reset. An access that the core side had finished (its done
level raised) keeps its acknowledge and read data through the core reset; the
reset then clears the register that such a write had set. Core traffic in the
other direction does not depend on the register port.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_ack`` is low from the first ``clk_reg`` edge after ``rst_reg_n`` falls
until the reset ends, and no request is accepted meanwhile. The reset abandons
the transfer on the ``clk_reg`` side. The core side, reset through its own
synchronizer, drops its done level. A write that the core side had already
started completes. Core traffic and every core register are undisturbed.

A request raised in any ``clk_reg`` cycle after ``rst_reg_n`` rises, the first
included, is carried out and acknowledged. The master must lower ``reg_req``
while ``rst_reg_n`` is low. Both clocks must run while ``rst_reg_n`` is low,
because the core side takes the reset through a synchronizer on ``clk``.
``rst_reg_n`` must stay low for at least one ``clk_reg`` cycle, so that a
rising edge of ``clk_reg`` falls while it is low.

Both resets
~~~~~~~~~~~

Each reset acts as above. An access is acknowledged only once both domains are
out of reset.

Test mode
~~~~~~~~~

``test_mode`` and ``scan_en`` are low in functional operation. With
``test_mode`` high, ``rst_n`` and ``rst_reg_n`` reset their logic directly,
without the synchronizers or the distribution registers.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two register accesses
     - The four-phase handshake admits one access at a time, so they are ordered by the master.
   * - Register write to CONTROL or HYSTERESIS during traffic
     - STEP takes effect for updates from the cycle after the lane performs the write. INTEG_LOG2 takes effect for the next window whose fill has not yet ended, and in release 1.1 MANUAL does too for the window's length. HYSTERESIS and MANUAL take effect at the next sweep end. The specification gives each phase of a window and a sweep (Writes of CONTROL during traffic).
   * - Register write to PLACEMENT during traffic
     - The segment moves in the cycle in which the lane performs the write, as any move. Estimates whose taps were read before that cycle keep the old coefficients, and a strobe whose two tap cycles straddle it uses old coefficients for even taps and zero for odd ones.
   * - Register write to PLACEMENT and an allocator move of the same segment in one cycle
     - The register write wins.
   * - Register write to PLACEMENT and an update of the same segment in one cycle
     - The move wins and the update is lost.
   * - Register read during traffic
     - The value read is the register's content in one cycle between the rise of ``reg_req`` and the rise of ``reg_ack``. Which cycle is free.
   * - Error and strobe in the same lane cycle
     - The error's lag and taps are those before the strobe, and the estimate of the strobe reads the updated coefficients.
   * - Core reset during an access
     - See Resets.
   * - Register-port reset during an access
     - See Resets.
