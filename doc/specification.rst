Ymir-EC specification
=====================

Ymir-EC cancels the echo tail and the near-end crosstalk of the eight receive
pairs of two 5GBASE-T ports. Each receive pair has its own lane, which
subtracts an estimate of the interference at delays 32 to 487 symbols from the
receive sample. The dense canceller in the equalizer covers delays 0 to 31. The
block is built in ASAP7 at 900 MHz as one top level, ``ymir_ec``, around eight
copies of one hardened partition, ``ymir_lane``. Lanes 0 to 3 serve port 0 and
lanes 4 to 7 serve port 1. Ports and registers are given in the interface
specification, which is part of this document set.

This specification is the reference for the RTL, the Python reference model in
``model/`` and the testbench. Every number that verification needs is given
here or in the interface specification.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - Levels
     - ``ymir_ec`` (top), ``ymir_lane`` (partition, instances ``u_lane0`` to ``u_lane7``)
   * - Clocks
     - ``clk`` (core, 900 MHz, 1111 ps), ``clk_reg`` (register port, at most 100 MHz, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core), ``rst_reg_n`` (register port), asynchronous and active low at the pins
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks at 10 ns)
   * - Sizing parameter
     - ``SEGMENTS``, segments per lane, 4 to 8, set to 5 by the first synthesis

Symbol timing
-------------

A port carries four symbols in every nine core cycles (400 MBd at 900 MHz).
Each port has a strobe, ``ref_valid[p]``. Strobes are never in consecutive
cycles and never more than four in any nine consecutive cycles. The normal
pattern is 2, 2, 2, 3 cycles apart, and strobes may pause for any number of
cycles. ``rx_valid`` of a lane is asserted in the same cycle as ``ref_valid``
of its port, for the same symbol. Symbol n of a port is the n-th strobe after
the end of its core reset, counting from 0.

The reference symbol of pair q of the lane's port at symbol n is written
x[q][n]. For n < 0 it is 0. Delay k means the reference symbol n-k as seen by
the receive sample of symbol n.

Decision errors come back from the equalizer on ``err_valid``, one per output
sample and in output order. They follow the same spacing rule as the strobes
(never in consecutive cycles, at most four in any nine cycles) and arrive no
later than the output strobe eight symbols after their sample's own at the
pins.

Cycle numbering
~~~~~~~~~~~~~~~

Lane timing below counts lane cycles. A signal at the top's input pins in cycle
t is in the lane's input registers in lane cycle t + 2, because the top has one
input register and the lane one. The lane's output register is loaded at the
end of the lane cycle of its strobe, and the top's output register one cycle
later, so ``out_sample`` for the strobe at the pins in cycle t appears at the
pins in cycle t + 4. A value "visible in cycle c" is the content of a register
during cycle c, that is after all updates at the ends of cycles before c.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Reference symbol x
     - 6-bit two's complement, -32 to 31
     - THP output
   * - Receive sample r
     - 10-bit two's complement
     -
   * - Decision error e
     - 8-bit two's complement
     - equalizer input minus decision, one LSB taken as 16 output LSBs
   * - Coefficient c
     - 18-bit two's complement
     - the multipliers use c12 = c >>> 6 (bits 17 to 6)
   * - Product
     - 18-bit two's complement
     - x times c12, at most 65,536 in magnitude
   * - Estimate
     - 24-bit two's complement
     - sum of 8 times SEGMENTS products, never overflows at 8 segments
   * - Cancelled sample y
     - 12-bit two's complement
     - saturated
   * - Correlator accumulator
     - 26-bit two's complement
     - 2^K products e times x, at most 4096 each, K at most 12
   * - Cluster energy
     - 28-bit unsigned
     - sum of 8 squares of magnitudes of at most 4096
   * - Coefficient energy
     - 26-bit unsigned
     - sum of 8 squares of c12

``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
sat_N(v) limits v to the range of an N-bit two's complement number.

Cancelled sample
~~~~~~~~~~~~~~~~

The scale puts a symbol of 31 near full scale and a coefficient c12 of 2047
near 1.0, so a product is in units of 2^-16, an output LSB is 2^-11 of full
scale and the receive sample, in units of 2^-9, is multiplied by four. For
symbol n of a lane with segments s at reference q_s and offset d_s:

.. code-block:: text

   est[n] = sum over s and j = 0..7 of c12[s][j] * x[q_s][n - d_s - j]
   y[n]   = sat_12(4 * r[n] - ((est[n] + 16) >>> 5))

The coefficients that enter est[n] are those visible in the cycles given under
Estimate pipeline below.

Sign-error update
~~~~~~~~~~~~~~~~~

An error e for sample m that is applied to segment s changes all eight
coefficients in one cycle:

.. code-block:: text

   c[s][j] = sat_18(c[s][j] + sign(e) * (x[q_s][m - d_s - j] << STEP))

sign(e) is +1, 0 or -1. STEP is a register field from 0 to 7. The taps are the
reference symbols of the error's own sample m, never the newest ones.

Lane data flow
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - History
     - ``ymir_history``
     - four ``ymir_sram_64x64`` macros, one per reference, each a ring of 64 words of eight symbols
   * - Read scheduler
     - ``ymir_read_sched``
     - a fixed read slot on each macro for every window and for the correlator
   * - Crossbar
     - ``ymir_crossbar``
     - registers the four macro outputs and steers each word to the window that asked for it
   * - Segment window
     - ``ymir_segment`` (SEGMENTS copies)
     - a 24-symbol shift register fed from a feed word and a spare word
   * - Multipliers
     - ``ymir_tap_mult`` (4 times SEGMENTS)
     - one multiplier serves taps 2k and 2k+1 of a segment in two cycles
   * - Sum tree
     - ``ymir_sum_tree``
     - 8 times SEGMENTS products to the 24-bit estimate
   * - Output
     - ``ymir_cancel``
     - estimate queue, rounding, subtraction and saturation
   * - Update
     - ``ymir_lms``
     - sign-error update of one segment per error, coefficient energies
   * - Correlator
     - ``ymir_correlator``
     - 16 multiply-accumulates at 16 delays, cluster energies and the ranked table
   * - Allocator
     - ``ymir_allocator``
     - segment placement, moves at the end of a sweep, register moves
   * - Registers
     - ``ymir_lane_regs``
     - the ``cfg_`` slave

History
~~~~~~~

The lane writes the four reference symbols of its port into an assembly
register at every strobe. Symbols 8w to 8w+7 form word w, symbol 8w+k in bits
6k+5 to 6k. The word is written to address w mod 64 of each macro at the end of
the lane cycle of symbol 8w+7, with bits 63 to 48 masked off. The macros hold
words w-63 to w-1 while word w is assembled, so no read meets a write.

The lane counts the words written since its reset, up to 64. A read of a word
that has not been written since the reset returns zero, because the macros keep
their contents through a reset. This makes every tap older than the symbol
count read zero in the RTL, as x[q][n] = 0 for n < 0 does in the model.

Windows
~~~~~~~

The estimate of symbol n is formed four symbols ahead, at the strobe of symbol
n - 4 (the estimate lead A = 4). After the strobe of symbol n the window of
segment s holds, in its 24 symbol registers,

.. code-block:: text

   S_s[i] = x[q_s][n + 4 - d_s - i],   i = 0..23

so S_s[j] for j = 0..7 are the taps of est[n + 4], and S_s[lag + 4 + j] are the
update taps of an error whose lag is lag (0 to 12). The window shifts by one
symbol at every strobe. Its youngest register takes the next symbol of the feed
word F, and F is reloaded from the spare word P at every strobe of a symbol n
with n mod 8 = 3, because all offsets are multiples of 8 and every window
passes a word boundary at that strobe. P is read from the window's macro in the
window's read slot, between two reloads.

The correlator has a window of its own of 32 symbols in the same form, with
offset D (the start of its 16 delays) in place of d_s.

Read slots
~~~~~~~~~~

A read frame is the eight strobes after a reload strobe. Every strobe gives at
least two cycles, its own and the next, so a frame has at least 16 read cycles
on each macro. Slot k (0 to 15) is cycle k mod 2 after the strobe of frame
position k div 2. Segment s reads its macro in slot s and the correlator reads
its macro in slot 8. Slots 9 to 15 are unused, so the data of every read is
registered in P at least two cycles before the next reload. A macro therefore
serves at most SEGMENTS + 1 of its 16 slots, and each window reads one word
per frame.

Frame k holds the strobes of symbols 8k+4 to 8k+11, so its last strobe is the
reload that moves P into F. In frame k a window of offset D reads word
v = k + 2 - D/8 at address v mod 64, which was written at least eight symbols
earlier. For v < 0 the word is zero and the read may be skipped. The first
frame after a reset is frame -1, of which only symbols 0 to 3 exist.

Placement and fill
~~~~~~~~~~~~~~~~~~

A segment is placed on a reference q (0 to 3) and an offset d = 32 + 8 idx,
idx 0 to 56, so its taps stay within delays 32 to 487 and its update taps
within 506. After a reset segment s stands at q = s mod 4 and idx = s div 4
(offsets 32 and 40).

A move (by the allocator or by a register write) in lane cycle t clears the
segment's 18-bit coefficients and its coefficient energy at the end of t, so
they read zero from cycle t + 1. It points its
reads at the new place, and makes it inactive for the next 56 strobes,
counted from the strobes in lane cycles after the move. It is active again from
the lane cycle after its 56th strobe. An inactive segment takes no update. Its
coefficients are zero, so its products are zero whatever its window holds. A
segment window is exact again within 8 + 8 + 24 strobes of a move and the
correlator's within 8 + 8 + 32, so 56 strobes leave margin for both.

Estimate pipeline
~~~~~~~~~~~~~~~~~

For a strobe in lane cycle c (symbol n, estimate of symbol n + 4):

.. list-table::
   :header-rows: 1

   * - Lane cycle
     - Action
   * - c
     - the window shifts at the end of the cycle
   * - c + 1
     - each multiplier forms tap 2k: S[2k] times c12 visible in cycle c + 1
   * - c + 2
     - each multiplier forms tap 2k+1: S[2k+1] times c12 visible in cycle c + 2
   * - c + 3 on
     - sum tree
   * - by the end of c + 6
     - est[n + 4] enters the estimate queue

A strobe in lane cycle c' of symbol n + 4 comes at least eight cycles after c,
so the estimate is always waiting. The queue holds four estimates. After a
reset it holds four zeros, est[0] to est[3], which are exact since every delay
is 32 or more. Each strobe takes the oldest estimate and forms y of its own
symbol in its own lane cycle, registered at its end.

Error pairing and lag
~~~~~~~~~~~~~~~~~~~~~

The lane counts samples sent (strobes accepted) since its reset, and m, the
sample that the next error belongs to, starts at 0 after a reset and advances
as the rules below say. An error in lane cycle u belongs to sample m. Its lag
is

.. code-block:: text

   lag = samples_sent - 1 - m

with samples_sent counted over the strobes of cycles before u. The rules:

- samples_sent <= m: the error belongs to no sample. It is dropped and counted,
  and m does not advance.
- lag > 12: the error is dropped and counted, and m advances.
- lag 0 to 12: the error is applied, and m advances.

An error that meets its deadline at the pins (the output strobe eight symbols
after its sample's) reaches the lane with a lag of at most 9, so the limit of 12
leaves three symbols for extra repeater stages.

Update
~~~~~~

Applied errors take the segments in turn: the first after a reset updates
segment 0, the next segment 1, and so on modulo SEGMENTS. The turn advances on
every applied error, also when the segment whose turn it is is inactive and
takes no update. The update of an error in lane cycle u uses the window visible
in cycle u and is visible from cycle u + 1, three cycles after ``err_valid`` at
the pins. A move in the same cycle wins over the update.

After every update the lane computes the coefficient energy of the updated
segment, ce[s] = sum of c12[s][j]^2, from the new coefficients. For an update
in lane cycle u the new ce[s] is visible from cycle u + 2. A move sets ce[s] to
zero, visible from the cycle after the move, and cancels the energy of an
update made in the cycle before the move, so ce[s] stays zero until the
segment's next update.

Correlator
~~~~~~~~~~

The correlator measures the residual error against one reference at 16 delays
at a time. It steps through four references q = 0 to 3 and, for each, 29
windows w = 0 to 28 of start D = 32 + 16 w, except w = 28, which starts at 472.
One pass over all 116 windows is a sweep.

Each window passes through three states:

1. Fill: the window starts in a lane cycle. Strobes in later lane cycles are
   counted, and errors up to the lane cycle of the 56th of them, that one
   included, are not integrated.
2. Integrate: the next 2^L applied errors add e times x[q][m - D - k] to
   accumulator k, k = 0 to 15. The window's length L is set in the lane
   cycle of the 56th fill strobe from INTEG_LOG2 (K) and MANUAL as visible
   in that cycle (see Window length below).
3. Energy: the averages are a[k] = acc[k] >>> L. The lower cluster (offset D)
   takes k = 0 to 7 and the upper cluster (offset D + 8) takes k = 8 to 15, so
   tap j of a cluster has the average a[j] or a[8 + j]. Window 28 reports only
   its upper cluster, offset 480, since window 27 reported offset 472.

After a reset the first window (q = 0, w = 0) starts in the lane's first
cycle out of reset, so a strobe in that cycle is not counted. The next window
starts in the cycle after the last integrated error of the previous one, so its
fill overlaps the energy step. For a last integrated error
in lane cycle u, the lower cluster is reported in cycle u + 12 and the upper
one in u + 13. The energy step lasts from cycle u + 1 to cycle u + 13.

A reported cluster (q, d) is covered when a segment stands on it in lane cycle
u + 1, where u is the lane cycle of the window's last integrated error. The
energy of a cluster adds the coefficients of its segment to the averages tap by
tap, because a segment's estimate and the residual that it leaves add as
amplitudes. With s the lowest-index segment that stands on the cluster in
cycle u + 1 and c12[s][j] its coefficients visible in that cycle (they include
the update of error u and no later one):

.. code-block:: text

   b[j]   = a[j or 8 + j] + ((43 * c12[s][j]) >>> 6)     covered cluster
   b[j]   = a[j or 8 + j]                                 uncovered cluster
   energy = sum over j = 0..7 of min(|b[j]|, 4096)^2

The factor 43/64 brings a coefficient to the units of an average, as derived
under Allocator. An average is at most 4096 in magnitude, so the limit acts on
covered clusters only. A covered cluster's energy becomes the residual of every
segment that stood on it in cycle u + 1. An uncovered cluster enters the ranked
table, eight entries sorted by falling energy: the new entry
goes ahead of the first entry with a smaller energy, or into the first empty
entry, and the last entry falls out. An entry is not inserted when the table
is full and its energy is not larger than that of the last entry, so among
equal energies the earlier cluster ranks higher.

Window length
~~~~~~~~~~~~~

In release 1.0 the length is L = K in both allocation modes. In release 1.1
a window whose fill ends in automatic mode integrates over at least 2^7
errors:

.. code-block:: text

   L = K              MANUAL = 1
   L = max(K, 7)      MANUAL = 0

INTEG_LOG2 keeps the value written, so CONTROL reads back K. A write of
INTEG_LOG2 or MANUAL therefore changes only windows whose 56th fill strobe
comes in a later lane cycle than the write. A window that is integrating or
in its energy step keeps its length, and the next window, whose fill overlaps
that energy step, takes the values visible at its own 56th fill strobe.

Allocator
~~~~~~~~~

A cluster that a segment already covers shows little residual once the segment
has converged, so the residual alone would move working segments away and back
on every sweep. A covered cluster's energy is therefore measured with the
segment's coefficients added in, as given under Correlator. With an error LSB
of 16 output LSBs and symbols of variance about 341, an average equals about
341/512 times the c12 of the same tap that the segment lacks, so the scaled
coefficients and the averages add up to the cluster's full amplitude at any
stage of convergence. Adding the coefficient energy to the residual energy
instead would rate a half-converged cluster at half its energy, and segments
that take longer than a sweep to converge could then move back and forth
between two clusters.

The measured energy carries the noise of one window, while the coefficient
energy of a converged segment is steady. A segment is therefore rated by the
larger of the two:

.. code-block:: text

   rating[s] = max(ce[s] >> 1, residual[s])

Halving ce[s] brings it to the correlator's units, about 11% above the energy
that a window of the converged cluster reads. A segment that received no
residual in the sweep (residual[s] = 0) is rated by its coefficient energy
alone. The coefficient energies are those visible in lane cycle u_e + 2, where
u_e is the lane cycle of the sweep's last integrated error, so they include
that error's update and no later one. The residuals are those of the whole
sweep.

In automatic mode (MANUAL = 0) the allocator then walks the ranked table from
the strongest entry, except after a sweep with a short window in release 1.1
(see Short windows below). For each valid entry, let s be the segment with the
smallest rating, the lowest index among equals. If the entry's energy exceeds rating[s] + HYSTERESIS, a 29-bit sum that
cannot overflow, segment s moves to the entry's cluster and its rating
becomes the entry's energy. Otherwise the walk stops. All moves of a sweep
take effect together in lane cycle u_e + 32. In that cycle every field of the
ranked table and the residuals are cleared, the ratings are kept for
read-back, and the sweep counter advances. A moved segment's kept rating is the
energy of the entry it took. HYSTERESIS is read in cycle u_e + 2 and MANUAL in
cycle u_e + 32. In manual mode nothing moves, the kept ratings are the computed
ones, and the same clearing happens. A register move does not clear the
residual that the segment has received in the current sweep. When a register
move wins over an allocator move in cycle u_e + 32, the segment's kept rating
is still the energy of the entry that the allocator chose.

These rules hold at every INTEG_LOG2. The values of INTEG_LOG2 and HYSTERESIS
for which automatic allocation is specified, and what the search does and does
not promise there, are given in the interface specification, Automatic
allocation.

A register write to a placement moves the segment in the cycle in which the
lane performs the write. If it meets a move of the allocator on the same
segment in the same cycle, the register write wins.

Short windows
~~~~~~~~~~~~~

In release 1.1 a sweep end makes no move if any window of its sweep
integrated over fewer than 2^7 errors, whatever MANUAL reads in cycle
u_e + 32. Such windows are those whose fill ended in manual mode with K below
7, for example in a sweep begun in manual mode. Their energies reach neither
the walk nor the moved segments' ratings, and the next whole sweep decides.
The ratings are loaded, the ranked table and residuals cleared and the sweep
counter advanced as at any other sweep end.

The lane keeps one record bit for this. A core reset sets it, and so does
every sweep's apply in cycle u_e + 32. It is cleared in every cycle in which a
window integrates with L below 7. At a sweep end the walk starts only if the
bit is set. A window cannot integrate between u_e and u_e + 32, since the
next fill needs 56 strobes, so every window of a sweep falls between two
applies. Release 1.0 has no record and walks after every sweep.

Writes of CONTROL during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the effect of a write of INTEG_LOG2 or MANUAL by the lane
cycle in which the lane performs it. A write performed in cycle c is visible
from cycle c + 1. The window is the correlator window in progress, and u_e is
the lane cycle of its sweep's last integrated error.

.. list-table::
   :header-rows: 1

   * - Performed in
     - INTEG_LOG2
     - MANUAL
   * - A fill, before the lane cycle of its 56th strobe, from the window's first cycle on (which may fall in the energy step of the window before)
     - sets this window's length
     - sets this window's length with K in release 1.1, and has no effect on the window in release 1.0
   * - From the lane cycle of the 56th fill strobe to the window's last integrated error
     - no effect on this window, sets the next window's length
     - no effect on this window, sets the next window's length in release 1.1
   * - u_e + 1 to u_e + 31 (walk)
     - sets the length of the next sweep's first window, which starts in u_e + 1 and cannot end its fill before u_e + 32
     - decides whether the walk's moves apply in u_e + 32, where they apply if it reads 0. In release 1.1 nothing moves after a short window in either mode.
   * - u_e + 32 or later
     - as in a fill or integration above
     - takes effect at the next sweep end, and in release 1.1 for the length of windows whose fill ends later

Registers
~~~~~~~~~

The lane registers, the top's global registers and the register port are
specified in the interface specification.

Top level
---------

The top registers every input once near its pins and every output once near
its pins. ``rx_`` has its register in the west strip, ``ref_`` in the south
strip and ``err_`` and ``out_`` in the notch strips. A port's ``ref_valid`` and
24 reference bits fan out to its four lanes from one register. Because each of
``rx_``, ``ref_`` and ``err_`` has exactly one register at the top, a lane sees
``rx_valid`` and ``ref_valid`` in the same cycle, as the pins do.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Cycles
     - Limit
   * - ``rx_sample`` to ``out_sample``
     - top input, lane input, lane output, top output
     - 4
     - 6
   * - ``err_data`` to coefficient
     - top input, lane input, coefficient
     - 3
     - 5

Resets
------

Each reset has a synchronizer behind ``ymir_reset_sync``: two flops that
assert asynchronously and release on the second rising edge of their clock.
Logic behind it uses synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. Every clock-gate enable is ORed with its domain's reset, so
gated registers see their reset edge. In ``test_mode`` the reset pins drive
the resets directly, bypassing the synchronizers and the distribution
registers.

The core reset reaches the lanes through one register at the top and one in
each lane. The register-port reset has a second synchronizer in the ``clk``
domain for the core side of the register port. What each reset does, and the
first cycle in which a strobe or a request is accepted, are given in the
interface specification.

Register port crossing
----------------------

``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are registered in
the ``clk_reg`` domain. The registered request crosses to ``clk`` as a level
through a two-flop ``ymir_sync``. The address, write flag and data are held
stable by the master while the request is high, so the core side takes them
when the synchronized request is seen (a qualified crossing). The core side
carries out the access, loads its read-data hold register and raises a done
level, which crosses back to ``clk_reg`` through another ``ymir_sync``. The
``clk_reg`` side loads ``reg_rdata`` from the hold register when the
synchronized done level is first seen high, and raises ``reg_ack`` one cycle
later. When the request falls, the core side drops done, and the ``clk_reg``
side drops ``reg_ack`` when the synchronized done level falls.

The core side's done level and hold register are cleared only by the
register-port reset (synchronized into ``clk``) or by the fall of the
synchronized request, never by the core reset. Otherwise a core reset could cut
a done level short, and ``clk_reg`` could take a one-cycle pulse as an
acknowledge with reset read data.

The ``cfg_`` bus from ``ymir_regs`` to the lanes carries a one-cycle request
per lane and a shared write flag, 8-bit address and 32-bit write data. Each
lane registers the request, performs a write at the end of the following cycle,
and presents the read data on its registered ``cfg_rdata`` from the cycle after
that until its next request.

Clocks, gating and scan
-----------------------

``clk`` enters on the south edge below the channel between lanes 1 and 2 and is
balanced at the top to the lanes' ``clk`` pins, using the insertion delay of
the lane's timing views. ``clk_reg`` serves only the register port's own side
of the crossing. Clock nets are held to 80 ps transition.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``ymir_clock_gate``, with the test
enable on ``scan_en``. Each segment has one gate for its coefficients and one
for its window, the correlator has one, and the lane and top register blocks
have one each.

In release 1.2 the lane has 53 gates. Every register group that loads on a
known condition is behind one, and only the port input registers, the strobe
delays and about 120 control flops take every edge. A gate's enable is the
group's load condition with the reset, or a wider condition taken from
registers where the exact one goes through an energy comparison, so that these
groups hold their release 1.1 value in every cycle.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate enable
   * - segment and correlation-window spare words
     - ``feed_load | ~rst_n``
   * - history assembly and pointers
     - ``strobe | ~rst_n``
   * - ``frame_word``, ``frame_wrapped``
     - ``reload | ~rst_n``
   * - cancel queue and pointers
     - ``push | strobe | ~rst_n``
   * - LMS ``turn`` and ``energy_c12``
     - ``err_apply | ~rst_n``
   * - LMS ``backlog``
     - ``(strobe ^ advance) | ~rst_n``
   * - LMS ``segment_energy``, a gate each segment
     - ``clears[s] | energy_due[s]``
   * - correlator window sequence
     - ``integrate_error | fill_strobe | window_fresh | !rst_n``
   * - correlator taps and error sample
     - ``integrate_error``
   * - correlator accumulators, a gate each cluster c
     - ``mac_cluster[c] | shifting[c] | !rst_n``
   * - correlator energy step and ranked table
     - ``energy_phase != 0 | sweep_apply | !rst_n``
   * - allocator sweep state
     - ``sweep_end | tick != 0 | !rst_n``
   * - allocator ``work``
     - ``sweep_apply | total | residual_load != 0 | !rst_n``
   * - allocator placement and fill
     - ``seg_move != 0 | strobe & active != '1 | !rst_n``

Four groups load only for a cycle in which their value is read, and hold in
other cycles a value that nothing reads. For a strobe in cycle c, the even
products load from the multiplier at the end of c + 1, the odd products at the
end of c + 2, the segment sums at the end of c + 3 and the estimate at the end
of c + 4, which the queue takes in c + 5. This relies on strobes at least two
cycles apart (Symbol timing), so that the even products hold through c + 2. A
crossbar word loads in the cycle after a read of its macro, and the
register-port fields of a lane in the cycle of ``cfg_req``. Assertions in the
RTL check for each of these that a value is read only when it was loaded for
that cycle. The sample, symbol and error registers take every edge: their
valids, gated straight from the pins, would arrive at a gate's enable through
the top's distribution too late for the gate's early clock.

Every flip-flop is a scan flop except the six of the three reset
synchronizers (two for the core reset, two for the register-port reset and two
for the register-port reset in ``clk``). They assert asynchronously, and ASAP7
has no scan flop with an asynchronous clear, so they are plain flops with a
clear, stand off the chains, and are bypassed by ``test_mode``. ASAP7's
``SDFHx*`` cells have only QN, so the chains invert. A lane has two chains of about equal length, ``scan_in[1:0]``
to ``scan_out[1:0]``. The top joins each lane chain to its own top-level port
together with the top's nearby core flops, and puts the ``clk_reg`` flops on
chain 16. No chain ends on a synchronizer's first stage. Shift runs at 100 MHz
on both clocks. While ``scan_en`` is high the history macros are not written,
so shifting leaves the stored references alone.

Memories
--------

The 32 macros are ASAP7's ``fakeregfile_64x64`` (8.36 by 28 um, pins on the
left edge on M4, supplies on M4). The shipped simulation model has the wrong
ports, so the project has its own model with the write mask: a synchronous
read of ``raddr_in`` when ``ren_in`` is high, with data on ``rdata_out`` after
the rising edge of ``rclk``, and a write of the bits of ``wdata_in`` whose
``wmask_in`` bits are high at ``waddr_in`` when ``wen_in`` is high, on the
rising edge of ``wclk``. The Liberty view is typical only, so its timing is
derated by 10%, and figures that rest on it are estimates.

Floorplan
---------

A lane holds about 28,000 cells, 5,000 of them scan flops at 0.36 um2 and
23,000 others at about 0.10 um2, and four macros of 234 um2 each. That is about
5,060 um2 of cells and macros, or about 9,700 um2 of core at 52% starting
utilization, so a lane is about 100 um square. The first synthesis sets the
size. It gave 27,786 cells, 5,645 of them flops, and with the four macros
5,014 um2, or 5,425 um2 with every flop counted as its scan flop. At 52%
starting utilization with the scan flops counted the core is 102.0 by 102.3 um,
and with 1.08 um around it a lane is 104.2 by 104.5 um. The covered-cluster
measurement of the correlator (section Correlator) added 1,039 cells and 207
flops, and the core follows every new netlist, so the lane is now 106.1 by
106.1 um around a core of 103.9 by 104.0 um. The macros stand in a
row 2.16 um above the core's south edge, over a corridor without rows that
carries the routes beneath them, mirrored in pairs so that each pair's pins
face a shared channel. The crossbar lies just north of
them, then the windows, multipliers and coefficients, and the sum tree and
output stage in the northeast corner, where the error and output pins are. The
correlator and allocator take the west side. Lane pins: ``rx_`` on the west
edge; ``ref_``, ``cfg_``, clock, reset and scan on the south edge; ``err_`` and
``out_`` on the east edge near its north end. The lane routes signals on M2 to
M5. Its grid is M1 and M2 rails with M5 straps, which are its supply pins.

The top is an L-shaped die. Lanes 0 to 3 form the south arm from west to east.
Lanes 4 and 5 (lower row) and 6 and 7 (upper row) form the west arm. The notch,
where the equalizer sits, is the northeast quarter above the south arm's two
eastern lanes. Channels between lanes are 10 um. An 8 um strip along the west
edge holds the rx input registers, a 12 um strip along the south edge holds the
reference inputs, the register port and ``ymir_regs``, and 8 um strips along
the notch's two edges hold the error input and output registers. No strip or
channel is wider than 12 um. With 100 um lanes the die would be about 440 by 334 um with a notch of about
214 by 214 um. The top's floorplan takes the lane's size from its abstract. Every lane is placed R0. The top routes
signals to M7, over the lanes on M6 and M7 only. Its grid is M6 and M7 straps
joined to the lanes' M5 straps, under an M8 and M9 mesh fed at a bump grid over
the L.

Power
-----

Each macro counts 2 mW. The 3% static drop is shared: 1% inside a lane, from
its M5 pins, and 2% at the top, from the bumps to the lane pins.

Nearly all the current of the top's grid feeds the lanes. The top's analysis
therefore loads each lane instance with the power of the lane's own sign-off
run on the workload, which includes 8 mW for its four SRAMs. The lane's
Liberty view carries no power, so a top analysis that counted only the 2 mW
of a macro would leave out most of the load. The top's power figure is
therefore at least eight times the lane's.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized
     - Placed and routed
     - Notes
   * - ``ymir_lane``
     - 28,000
     - 28,933
     - 37,453
     - five segments; 27,786 cells at the first synthesis, 28,933 since the covered-cluster change
   * - ``ymir_ec``
     - 7,200
     - 1,443
     - 7,148
     - own logic, port registers, repeaters and hold cells; first planned at 10,000
   * - Whole block
     - 234,000
     - 232,907
     - 306,772
     - eight lanes and the top, 32 macros

Cell counts leave out the macros and the lanes' instances, and are taken from
the netlists of commit 1f9cc18 (synthesis and the routed netlist of each
level). The top was first planned at 10,000 cells, an estimate made before
its logic was written. Its logic turned out small: one register stage for
each port group, the register port and the register block, which synthesize
to 545 flops and 898 other cells. Most of its placed cells are repeaters and
port buffers on the long nets across the L and to the lanes' pins (5,116
cells) and hold cells (587). The planned figure is now that
of the routed netlist. Nothing was added to meet either figure.

The RTL is frozen at commit 1513a80. A later change to it needs a reason
from a report, a review or a failing test. One such change has been made, in
commit 0d9924c: the covered-cluster measurement of the correlator and the
rating of the allocator, for the third review's case T4. Release 1.1 changes
the correlator and the allocator again, for the window length and short
windows of automatic allocation (design review, Review of release 1.1). It
adds no register, port, pin or clock gate.

``SEGMENTS`` is set after the first synthesis to the value in 4 to 8 that comes
nearest 28,000 cells per lane. Throughput does not depend on it. The first
synthesis of the lane at the slow corner gave these counts, so ``SEGMENTS`` is
5 and the sum tree has 40 inputs.

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - Cells
     - Registers
     - Cell and macro area (um2)
   * - 4
     - 25,228
     - 4,953
     - 4,572
   * - 5
     - 27,786
     - 5,645
     - 4,995
   * - 6
     - 30,856
     - 6,337
     - 5,463
   * - 7
     - 34,006
     - 7,029
     - 5,891
