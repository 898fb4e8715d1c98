.. ==============================================================================
.. design_review.rst : design review findings and their cover
.. ==============================================================================

==============================================
LDPC decoder pool ``ldpc_pool``: design review
==============================================

1 Findings
==========

``ldpc_pool`` is a pool of four GF(64) LDPC decoder engines behind one
dispatcher and one reorder buffer, with a register ring and a PLL, in IHP
SG13G2 at 120 MHz. The plan was reviewed before design work against the
requirements alone. Each finding below was shown with a concrete failing case,
and the plan was changed before the RTL was written, except where the table
gives the reason for no change. R15 and R16 were found later, when the port
definitions were written, and were reviewed the same way. R17 and R18 came
from the model's code checks and from the first synthesis and placement.

The table lists each finding with its fix and the test or run that covers it.

=====  ========  ===================================================  ===================================================  ==================================================
ID     Severity  Failing case                                         Fix or reason for none                               Covering test or run
=====  ========  ===================================================  ===================================================  ==================================================
R1     high      With one reorder slot per intrinsic buffer (eight),  Twelve reorder slots of five words in the 64x64      ``test=workload`` (``FIGURE cycles_per_codeword``
                 a group of eight codewords taking 20, 8, 6, 6, 6,    SRAM, addressed by a 4-bit tag. Iteration count and  at most 1,650), the Murphi models, sign-off of
                 6, 6 and 6 iterations lets the capped codeword hold  pass flag are registers. Slots and buffers are       ``ldpc_pool``
                 its tag for about 16,000 cycles. New codewords wait  counted separately.
                 for a tag, and the pool releases one codeword every
                 2,045 cycles instead of 1,650.
R2     high      For random 16-pair lists, 17% of elementary check    Every node examines exactly ``NM`` + 2 candidates,   The model's unit vectors, bit-exact against the
                 nodes need more than 18 candidates to find 16        drops repeated symbols and pads a short list with    RTL on lists with many repeated symbols, and the
                 distinct symbols. The 18-cycle check either          invalid pairs. The model does the same and reports   frame error study (``model/fer.py``), which
                 overruns or returns a short list.                    the loss against an exact list.                      reports both rates
R3     medium    The syndrome test needs the posterior I + C0 + C1,   A decision unit keeps the lists sent to each         ``test=workload`` (hard decisions and iteration
                 but no posterior is stored and each new message      check in flight and adds the returning               counts against the model), ``test=caps``, the
                 goes straight to the message store.                  message to find the best symbol.                     model's unit vectors (a clean codeword passes in
                                                                                                                           one iteration)
R4     medium    A plain sorted merge of I = (5,0), (9,3), (12,4)     The variable-node update looks up each intrinsic     The model's unit vectors with symbols absent from
                 and C = (9,0), (12,2) emits symbol 5 first,          symbol in the other message, uses the last pair's    one list, bit-exact against the RTL
                 although symbol 5 is absent from C and its true sum  LLR for an absent symbol, then sorts and cuts. Its
                 is large.                                            latency is counted in the hazard rule.
R5     medium    Messages of 5.5 words share a word. A write of one   The two edges of a variable share its own 11 words,  The RTL assertion on message store reads and
                 variable's tail and a read of the next variable's    so a shared word is never read and written in one    writes of one word, in every testbench run, and
                 head address the same word on both ports in one      cycle. An assertion holds this.                      the hazard distance in ``model/check_code.py``
                 cycle, which the SRAM does not resolve.
R6     medium    A frame error found after 137 of 242 words were      ``in_abort`` ends the stream. The engine drops the   ``test=frame_errors``, ``test=core_reset,seed=2``,
                 sent leaves the engine no way to drop them. It       buffer and returns its credit, and the tag is given  the Murphi models
                 decodes stale data or keeps the credit, and eight    to the next codeword.
                 such errors stop the pool.
R7     medium    In func mode a PLL reset stops the clock on which    The PLL reset request and ``LOCK`` low assert the    ``test=pll_reset``, ``test=ring_reset,seed=3``,
                 ``LOCK`` is synchronized, so the core never sees     core reset at once, and its release waits for        ``test=resets,seed=4``, ``test=bypass``
                 the loss of lock or runs on an unlocked clock.       synchronized lock. The PLL model holds ``CLK_OUT``
                                                                      low in reset.
R8     high      One ring update writes new dividers and clears       Dividers are taken only by an update that finds      The divider rule assertions in the PLL model and
                 ``PLL_RST``, so both change on the same              ``PLL_RST`` set and leaves it set. A ring reset      the ring, ``test=ring``,
                 ``ring_clk`` edge. A ring reset and scan shift       restores the dividers two cycles after it asserts    ``test=ring_reset,seed=3``
                 change them together as well.                        the PLL reset. ``test_mode`` holds the PLL in
                                                                      reset.
R9     medium    With ``dec_ready`` registered at the pin and four    A FIFO of at least six words at the decoded pins,    ``test=stalls,seed=1``, the Murphi pipeline model
                 reads in flight from the reorder buffer, a single    and release reads only against free FIFO entries,
                 skid register loses three words of a codeword.       counting reads in flight.
R10    medium    The top's Metal1 rails are 3.78 um apart and         Metal4 straps over the top's own rows connect the    The CI flow through global placement (fails on an
                 horizontal. A horizontal TopMetal2 grid at its 4 um  rails to TopMetal2 and are spaced to leave the       unconnected supply), sign-off of ``ldpc_pool``
                 minimum pitch reaches almost none of them, so the    lane's Metal4 tracks free.                           (grid and static IR drop)
                 flow stops on unconnected supplies.
R11    medium    The SRAMs take 487,661 um2 of a 1,600 x 1,000 um     Engine planned at about 1,600 x 1,100 um and die at  The CI floorplan check
                 engine. At 52% utilization that leaves 20 um2 a      about 3.4 x 3.6 mm. The outline is set from the      (``scripts/check_floorplan.py``, utilization), the
                 cell, which fails once about a quarter of the cells  measured area at RTL freeze.                         outline calculation at RTL freeze, sign-off of
                 are 63.5 um2 scan flops and SRAM inputs need hold                                                         ``ldpc_engine``
                 buffers.
R12    medium    A rectangular die gives a rectangular hand-off LEF   The hand-off LEF gives the L as a polygon on the     The notch check (``make handoff-check``: no pin,
                 and GDS, which overlap the demodulator's quarter at  OVERLAP layer and obstructs the routing layers       obstruction or GDS shape in the notch, and a
                 chip level.                                          over the L alone, with every pin in its own shape.   planted obstruction and cell that must fail), the
                                                                      The hand-off GDS carries the L on prBoundary. No     abstract read back by OpenROAD as it is written,
                                                                      shape of the top may lie in the notch.               the CI floorplan check (notch empty)
R13    none      The decoded port appears 0.5 to 0.7 ns late when     No change. The port budgets count from the mean      Sign-off of ``ldpc_pool`` (SDC, clocks and skew at
                 its 4.5 ns is read from the PLL pin while the port   clock arrival at the port registers, so the          the port registers)
                 registers are balanced to the engines at about 3.6   insertion cancels. The port registers must lie
                 ns.                                                  within 300 ps of that mean, and the integration
                                                                      notes give its value.
R14    medium    The SRAM read access is 5.15 ns at the slow corner,  Every SRAM output goes straight to a register next   Placed timing at the slow corner in milestone
                 so any logic between an SRAM output and its          to its pins. Hold buffers on SRAM inputs are         runs, setup and hold slack in sign-off of each
                 register breaks the 8.333 ns period. The SRAM        counted in the cell estimate.                        level
                 inputs need about 0.85 ns of hold.
R15    medium    The demodulator and the frame processor have no      ``llr_clk`` and ``dec_clk`` forward the core clock   ``test=clocks``, sign-off of ``ldpc_pool`` (clocks
                 clock output of the block to time ``llr_*`` and      beside their pins, taken from the tree at the port   and skew at the port registers)
                 ``dec_*`` against, so the port budgets cannot be     registers' mean clock arrival.
                 met at chip level.
R16    medium    After a codeword without ``llr_last``, the start of  A codeword ends at ``llr_last`` or at beat 352,      ``test=frame_errors``, the Murphi models
                 the next codeword is undefined, so one missing       whichever comes first. The next accepted beat
                 ``llr_last`` can shift every later codeword.         starts a new codeword.
R17    high      With one coefficient for each circulant, every       Each edge has its own coefficient, drawn at random   The code check (``model/check_code.py``: no
                 12-cycle that runs through three column blocks in    and corrected until no cycle of length 12 or 16      codeword on any cycle of length 12 or 16), the
                 both directions satisfies its own parity equations.  carries a codeword. The parity part stays            frame error study
                 110 of the 242 such cycles carry a codeword of       invertible.
                 weight 6, so most frame errors at 3 dB pass the
                 syndrome with a wrong codeword.
R18    high      The first engine RTL synthesized to 58,464 logic     The multiply and divide by H moved to single         The sign-off size check of ``ldpc_engine``, the CI
                 cells against the 17,000 planned. On the planned     points, the layer 1 parity test moved to the write   floorplan check (utilization)
                 1,600 x 1,100 um outline the placer found 105%       and capture registers were removed, which gave
                 utilization and stopped.                             46,384 logic cells. The engine outline became
                                                                      1,900 x 1,600 um and the die 3,990 x 5,090 um.
=====  ========  ===================================================  ===================================================  ==================================================

2 Figures checked without a finding
===================================

The review recomputed the following figures and found them sound: the memory
capacities (242 and 484 words), the reads per check, the 800-cycle iteration,
the divider reset values, the pin tracks on every edge, the lane cross-sections,
the dispatch distances, the 5.1 ns insertion cap (3.6 to 4.3 ns estimated), the
split of the IR-drop target and the PLL strap. A check order free of hazards
exists for up to nine checks in flight.

The dispatch protocol was model-checked after the review. What the models found
is given in section 9 of the specification.

3 Review of ECO 1
=================

ECO 1 takes ``u_lane0`` from three stages to two (specification, section
10). Before the patch and the layout rounds, its plan was reviewed by working
concrete cases through the RTL, the patched copy and release 1.0's final
top: the credit and grant round trips at the new depth, a codeword
dispatched in the cycle its engine's credit returns, an aborted stream, a
core reset in mid-transfer, the scan chains through the removed registers,
hold and setup on the joined hops and at ``u_engine0``'s pins, the clock
gates whose enables move, the equivalence naming, the latency counts and the
model depths. The cases below held. The round trips do not depend on the
depth, because each engine's requests and bursts pass through the same lane
stages. A credit that arrives in the cycle its engine is chosen is counted
but not spent, since the choice reads the credit count from before that
cycle. The credit return bench starts codewords in that cycle on every
engine of both RTLs (testbench record of ECO 1, section 4). A core reset clears every lane valid, credit, grant and request
register at once, and the unreset word registers are read only with a
valid. The kept registers' names equal those of the patched RTL's synthesis,
and the lane latency bench counts 3, 4 and 3 cycles for ``u_engine0`` on the
patched copy.

The table lists each fault that the review showed, with its fix and the test
or run that covers it.

=====  ========  ===================================================  ===================================================  ==================================================
ID     Severity  Failing case                                         Fix                                                  Covering test or run
=====  ========  ===================================================  ===================================================  ==================================================
E1     high      Seven middle-stage registers drive one delay cell    The ECO script leaves a repeater that feeds both     The scan shift simulation on the ECO's netlist
                 that feeds both a last-stage data input and the      logic and a scan input with the logic, and moves     (``make gates-scan``, every chain), and a trace of
                 next register's scan input (``forward_word[140]``    the scan input to the net on the removed register's  the chains on the first round's database: chain 8
                 through ``hold18631`` to ``eng_in_data[0]`` and to   scan input. Section 10.3 gives the rule.             holds 5,543 registers in release 1.0's order less
                 ``eng_in_data[58]``). Joining the output net to the                                                       the 150 removed
                 data net as planned would close a two-register scan
                 loop and cut ``eng_in_data[0]`` off its chain.
E2     medium    Where a removed register's scan input and data       The shared-repeater rule is taken only where the     Hold in shift mode at the fast corner in the ECO's
                 input are on the same net (``forward_word[198]``,    two nets differ, so that the delay cells keep        sign-off run, and the second round's hold repair on
                 behind ``forward_word[128]``), the first version of  serving the scan hop. Every new scan hop is then     extracted parasitics
                 the rule moved ``forward_valid[1]``'s scan input     repaired for hold in each round, with the scan
                 past its three delay cells, which were then removed  controls free.
                 as unloaded.
E3     medium    The ECO reroutes every net at the engines' pins and  The project's own checks read the ECO's layout by    ``make signoff-own`` on the ECO's layout (flat
                 removes a clock gate whose feed hangs on the net     default (flat timing, insertion, forwarded clocks,   timing in every mode at both corners, insertion,
                 that drives ``u_engine0``'s clock pin, while the     clock slew, partitions, IR shares, scan shift,       forwarded clocks, scan shift), run by
                 engine views read hold up to 0.16 ns better than     four-state), and ``make signoff`` builds and judges  ``make signoff``
                 flat timing. A flat hold miss at ``u_engine0``'s     the ECO.
                 inputs could pass the ECO's repair and sign-off,
                 and the own checks still named release 1.0's
                 layout.
E4     low       The model table of section 9.2 gave "up to 4" lane   The table gives 2 and 1 after the ECO (3 and 1 in    ``make model``, with a pipeline model of two equal
                 stages for both ``u_engine0`` and the nearest        release 1.0), and the models run at the ECO's        lanes of two stages (Murphi run record)
                 engine, which the design never had.                  depths.
E5     medium    The ECO configuration's frozen exceptions named 70   The exceptions are written from the first round's    ``signoff run`` of ``ldpc_pool-eco1`` (frozen), which
                 of the 235 cells that the first round removes, so    list of removed cells and the second round's         fails with one name left out
                 the frozen check would fail on the rest.             changed cells.
=====  ========  ===================================================  ===================================================  ==================================================

The lane bench never starts a codeword on an engine in the cycle that
engine's credit arrives (a probe counted none in all twelve runs, on both
RTLs). That case rested on the Murphi pipeline model until the credit
return bench was written for it (testbench record of ECO 1, section 4).
One point was left as it is. The reorder buffer's comment on lanes of equal depth is true per
engine only, and the frozen RTL keeps it.

4 Review of release 2.0
=======================

Release 2.0 sets ``NM`` to 12 (specification, sections 1 to 6). Its engine
plan was reviewed against the requirements and the specification alone,
before the layout: the intrinsic reads of seven checks word by word (the
first check of each layer and three wraps from position 21 to 0), the word
counts of all 44 checks, the lead-in and the buffer swap at a codeword
boundary, the hazard distance and the message ports, early stop and caps of
0, 1 and 20 during the reads of the next iteration, a core reset in a read
window and in a stream, an aborted stream, the words per slot on every SRAM
port, the cycle and throughput figures, and the two-a-cycle insertion of the
variable-node update, which the reviewer compared with the model's stable
sort on 200,000 random lists with heavy ties. These held. The floorplan was
reviewed separately (section 4.1).

The table lists each fault that the review showed, with its fix and the test
or run that covers it.

=====  ========  ===================================================  ===================================================  ==================================================
ID     Severity  Failing case                                         Fix                                                  Covering test or run
=====  ========  ===================================================  ===================================================  ==================================================
N1     medium    The workload run's 617 cycles per iteration and      Section 6.2 says how the bench counts both figures   The bench run of the top's sign-off configuration
                 1,100 per codeword fit no iteration count of the     (at the decoded port, from a codeword's latency and  (``FIGURE cycles_per_iteration``,
                 schedule's ``616 I + 61``.                           from the releases of codewords 5 to 24) and that     ``cycles_per_codeword``)
                                                                      they include the reorder buffer's waits.
N2     medium    "About two and a half times" the planned cells is    Section 1 gives 2.3 and says that the requirements   The size check of the trial synthesis at 12
                 2.34 at 12, and the requirements count placed        count placed cells.
                 cells, not logic cells.
N3     low       After the stop test, the reads of the dropped check  Section 6.3 says that no read or write is issued      The RTL's assertion that an intrinsic buffer is
                 (0, 4) could run on in the released buffer while a   after the cycle of the stop test. The buffer is      never read and written in one cycle, checked in
                 new stream writes it, about 8 cycles after the       released one cycle later at the earliest.            every bench run
                 release in ``u_engine3``.
N4     low       Rule 6 and the codeword sequence disagree on what    Both say that the result waits in the engine until   The engine bench's late-grant run (each grant 1,500
                 waits when decoding stops with the result buffer     the result buffer is free, and that the move, the    cycles after its request, so that the second
                 occupied.                                            buffer release and the credit follow in the first    codeword, of two iterations, stops while the first
                                                                      such cycle.                                          result waits), decoded words against the model
N5     low       The unit table sums to about 3,000 cells more than   Section 1 says that the unit table holds buffers     The size check of the trial synthesis at 12
                 the level table.                                     and ties.
N6     low       The core reset table does not name the lane stages.  The table names the lanes' valid, grant, credit      ``test=core_reset`` and ``test=resets``
                                                                      and request stages, which the core reset clears.
N7     low       The workload's mean iteration count is not given.    Section 6.2 gives 8.167.                             ``tests/cases/workload_info.txt``
=====  ========  ===================================================  ===================================================  ==================================================

4.1 Floorplan of release 2.0
----------------------------

A second fresh reviewer worked the new outline against the requirements and
specification section 8: the outline and die derivation, every channel, every
pin group's edge, layer and strap clearance, the PLL keep-out and the notch,
and the lane hops with their slow-corner slack. The placed figures come from
the first routed top of release 2.0 (engines of 413 rows in a 3,990 x 5,006
um box, shifted by arithmetic to the box of 5,030 um). These held: the notch
is exactly the northeast quarter, both die areas lie under the specification's
maxima (92.6% and 92.1%), the regions table matches the macro places and the
rows, no plain channel is wider than 30 um (30, 25 and 15 um), every pin group
is on its edge and clear of the straps, the engines' pins face the lane, the
keep-out and the notch hold no cell or wire, and every lane meets its cycle
counts. The table lists the faults.

=====  ========  ===================================================  ===================================================  ==================================================
ID     Severity  Failing case                                         Fix                                                  Covering test or run
=====  ========  ===================================================  ===================================================  ==================================================
N8     medium    The decoded port FIFO is placed in the hub, 1.6 to   Third pass: ``u_dec_port``'s registers, clock        The floorplan check (every ``u_dec_port`` register
                 1.9 mm north of the decoded pins. ``dec_ready``      gates and logic are fenced into the lane's foot      and clock gate in its fence, ``make pool-check``,
                 crosses about 1.8 mm to its logic (+0.226 ns, the    below y = 615 um (section 8); ``dec_ready`` runs     which fails on a fence moved into the hub, ``make
                 fifth worst endpoint of the top), and ``dec_clk``    22 um to its buffer. The clock tree stage hung the   pool-check-faults``) and the top's sign-off slack
                 leaves its port buffer on a 1,586 um net.            forwarded clock's port buffer on a leaf 145 um       on ``dec_ready`` and ``dec_*``
                                                                      above the fence, 833 um of net from the pin.
N9     medium    Section 8 derived the lane depths from the longest   Section 8 gives the end-to-end distances, the wire   ``scripts/lane_hops.py`` on each routed top, the
                 hop seen (+0.215 ns was the top's worst path, not    delay per mm and each lane's slack, and names the    top's sign-off slack on the lane paths, and
                 the hop's) and from a sum of hops of different       reorder address path as the reason for               ``make latency``
                 bits.                                                ``u_lane0``'s two stages.
N10    low       ``u_pll/REF_CLK`` lies 241 um (straight) and 337 um  Section 8 states that the 300 um count from the      The floorplan check (pin to the PLL's outline).
                 (Manhattan) from the ``ref_clk`` pin, while the      pin to the PLL's outline. Open: mirror the PLL so    Moving ``REF_CLK``: the floorplan check with
                 PLL's outline stands 40 um from it, and              that ``REF_CLK`` tops its pin column, and feed it    ``PIN_NEAR`` measured to the named PLL pin
                 ``ref_clk`` runs 449 um to it through two tree       from the pin's buffer.
                 buffers.
N11    low       The PLL's supply pins and straps are on TopMetal1,   Section 8 gives the reason for TopMetal1 (the        The floorplan check on the layer of every supply
                 and the floorplan check tests the layer only of      PLL's own pins, no via stack, off the TopMetal2      pin (``make pool-check``; ``make
                 supply pins without a planned edge.                  grid); the plan names each supply pin's layer and    pool-check-faults`` fails it on the PLL supply
                                                                      the check tests every one.                           planned on TopMetal2), then the top's grid and IR
                                                                                                                           checks
N12    low       Section 8 gave no rule for the engine's row count,   Section 8 states the rule, and the second pass's     The partition check on each routed engine
                 and 415 rows keep about 5,100 um2 for growth.        area sets the next outline (section 8).
N13    low       The integration notes gave release 2.0's first       The notes give the current box and say that the      ``make handoff-check`` on release 2.0's top
                 outline (1,572 and 5,006 um).                        places of their tables are release 1.1's.
=====  ========  ===================================================  ===================================================  ==================================================
