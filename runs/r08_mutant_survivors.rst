.. ============================================================================
.. r08_mutant_survivors.rst : tests and causes of the mutant survivors
.. ============================================================================

=====================================
Mutant survivors of the frozen RTL
=====================================

The mutant check of run F3 caught 26 of 30 mutants drawn over all modules and 18
of 20 drawn in control logic. The draw depends only on the text of each
expression, so it stays fixed while the RTL is frozen, and the six survivors are
drawn again in every run on this RTL. Each was traced to its cause in the RTL and
either given a test or kept with the reason why it changes nothing that the ports
show under the rules of the interface datasheet.

1. Result
=========

``signoff run signoff/tororo_cpt.toml --only mutants -v -j 4`` on commit ca7f0fe
reported the following:

::

    PASS  mutants      2 of 2 items passed, 341 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Its ``mutants.csv`` has the line
``29,all,caught,test=reference,"rtl/tororo_kalman.sv:230: '!value[47]' stuck at 0 ..."``.
The figures against run F3 are given in the next table. Bench time is the
``rtl_simulation_s`` figure of ``--only bench``, all eleven runs in Verilator. For
F3 it was measured on commit 411b146, whose testbench and cases are those of F3.

=============================== ===================== =====================
Figure                          F3 (21e4769)          ca7f0fe
=============================== ===================== =====================
Mutants caught, all modules     26 of 30              27 of 30
Mutants caught, control logic   18 of 20              18 of 20
Bench time in Verilator         2.837 s               3.038 s
=============================== ===================== =====================

The survivors and their outcome are listed in the next table.

====== ============================================ ================================ ==========
Mutant Change                                       Answer                           Outcome
====== ============================================ ================================ ==========
2      ``merge_start`` ignores ``desc_pending[1]``  Argument, section 2.2            Survives
3      A symbol-end entry keeps a stale magnitude   Argument, section 2.3            Survives
12     A magnitude below 128 gets exponent 7        Weak users and an enumeration,   Survives
                                                    section 2.4
29     An exact positive tie of a Newton step       Case rc11_reciprocal_ties in the Caught
       rounds down                                  reference run, section 2.1
95     ``status_request`` falls without the         Argument, section 2.5            Survives
       acknowledge
106    The bank symbol loads in every cycle but     Argument, section 2.6            Survives
       the completing write
====== ============================================ ================================ ==========

2. Causes
=========

2.1 Mutant 29
-------------

The mutant removes the ``!value[47]`` term of the round-up rule in one rounding
of ``result_value`` with a shift of 18 whose result is subtracted from 2.0, which
is the error term of a Newton step of a reciprocal. A positive product whose low 18
bits are exactly 0x20000 then rounds down instead of away from zero. No earlier
case had such a tie that reached the coefficients, since the mutant passed every
run of F3.

The case ``rc11_reciprocal_ties`` gives sixteen noiseless users one PT-RS element a
symbol, with amplitudes chosen so that the pilot magnitude (244, 269, 296, 485 and
others) makes the first or second Newton step of the noise reciprocal meet a tie.
A noise scale of 7 keeps the noise below saturation, and frequency offsets of up
to 0.113 turn per symbol keep the innovation large, so a one-bit change of the
reciprocal reaches the gain and the coefficients. The users were found with the
reference model and a copy of it that rounds such ties down. The mutant fails the
reference run with 12 errors, the first of them:

::

    ERROR cycle 23072: output data 589d2c368000fb4f, expected 589d2c378000fb4e (user 14 layer 0 symbol 2)

The unmutated RTL passes the run in Verilator and in the four-state simulator
(``make four-state FOUR_STATE_RUNS=reference``).

2.2 Mutant 2
------------

A descriptor merge waits until ``desc_pending`` is zero, so that no descriptor read
is in flight. The mutant ignores bit 1, so a merge can start two cycles after a
read was granted instead of four. The read's answer leaves the read register in the
third cycle after the grant, before the earliest merge read reaches the memory, so
the two do not meet. What changes is timing. The merge ends two core cycles
earlier, so ``desc_busy`` can clear and the next sweep can open earlier, and a later
read of the same user can be served after the merge instead of before it. The
interface datasheet leaves both free: ``desc_busy`` clears about 5 ``ring_clk``
periods after the engine accepts the descriptor (section 4.3), and a group of a user
whose descriptor is being written uses the old or the new one (section 7). No port
test that keeps to those rules can tell the two apart, and a proof of equivalence
at the ports would fail on the timing.

2.3 Mutant 3
------------

The measurement FIFO zeroes the phase and magnitude of a symbol-end entry as it
loads its head register. The mutant drops the zeroing of the magnitude, so a
symbol-end entry carries the magnitude last written into its slot. The
``symbol_end`` field itself is unchanged, so no symbol end is lost and the sweep
closes as before. The Kalman engine reads the magnitude in two places.
``head_bad`` is evaluated only for an entry that is not a symbol end, and the entry
register of the measurement pipeline is loaded in every initiation cycle but used
only by a measured update, which a symbol-end entry never issues. The stale value
therefore reaches no output.

2.4 Mutant 12
-------------

The mutant forces bit 7 in the leading-one search of the pilot magnitude, so a
magnitude below 128 gets exponent 7 and a mantissa that is the magnitude shifted up
by 11 only. The normalized magnitude is used only for the measurement noise, and
for such magnitudes the noise saturates in both designs:

- Unmutated, the exponent is at most 6, so the noise shift clamps at 14, the square
  of the reciprocal is at least 66,572 and the product with the scale mantissa
  (at least 2^18) is at least 2^20 after the shift.
- Mutated, the shift is at most 16, and the 127 magnitudes taken through the
  reference model's seed and Newton steps give a square of at least 234,042, so
  the noise again exceeds 2^19 - 1.
- With a noise scale of 0 both give zero noise.

Users 150 to 153 of ``rc11_reciprocal_ties`` measure magnitudes from 3 to 126 after
their first symbol, and the unmutated RTL matches the model on them. The mutant
passes that case, as it does every run. The enumeration rests on the model's
arithmetic, which the testbench holds bit-exact against the RTL only for
normalized mantissas, so this is an argument and not a proof.

2.5 Mutant 95
-------------

The ring raises ``status_request`` when the request and the synchronized
acknowledge are both low, and drops it when both are high, which loads the
snapshot. The mutant drops it in every cycle that does not load, so the request
pulses and the handshake is no longer four-phase. The core still captures a whole
status bank on each rise and the ring loads the snapshot from a captured bank, so
in simulation every read returns a value that the unmutated design also shows,
refreshed at another rate. In the workload run the snapshot loads at most 70 ns
apart instead of 60 ns, and around the resets of the reference run at most 180 ns
apart instead of 160 ns. A cycle model of the handshake at 10 ns and 0.889 ns gives
a largest delay from a status change to the snapshot of 7.8 ``ring_clk`` periods
instead of 8.8. What the mutant breaks is the crossing scheme of the control
chapter (section 8): a capture can fall 7.3 ns before the load that reads it, where
the unmutated design keeps at least 27.3 ns, so the held bank is no longer stable
for two ring cycles. A crossing or timing
check of the mutated logic would see that; a zero-delay testbench cannot.

2.6 Mutant 106
--------------

The bank symbol register loads ``write_symbol`` at the write of pair 127, which
completes a bank. The mutant loads it in every other cycle and holds it at that
write, so it carries ``write_symbol`` of the cycle before. The two differ only if
the write buffer took a pair of another symbol in that cycle, that is if users 253
and 255 of one sweep had different symbols. A sweep hands all 256 users to the
coefficient generator in order with one symbol, and the rotator reads the register
only while ``coef_bank_done`` is set, so no port sees the difference.

3. Not checked
==============

No formal equivalence proof reached a result. Mutants 2 and 95 differ at the
ports in timing, so a proof at the ports would fail. For mutants 3 and 12 a proof
needs invariants over the Kalman engine's pipeline, and none was written. For
mutant 106 a property check of the coefficient generator alone was started, with
the sweep order of its input assumed and the mutated register compared at
``coef_bank_done``, but its model of the gated CORDIC clock did not toggle, so it
decided nothing and is not kept. The three stay listed as survivors on the
arguments above.

The mutant runs outside the sign-off command used a scratch build of the committed
testbench against the command's mutated netlist of the frozen RTL. The load
spacing of mutant 95 was read by a monitor in a scratch copy of the testbench, on
the RTL with that one line inverted, and its delays come from a scratch cycle model
of the handshake. Neither is part of the project.

The interface datasheet (section 4.2) gives 8 ``ring_clk`` periods for a status
change to show in its register, and the control chapter (section 7) gives 12. The
handshake model puts the unmutated design at up to 8.8 periods, above the first.
No check of the testbench measures this delay, so it stays a listed weakness.
