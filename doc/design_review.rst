..
   ==========================================================================
   design_review.rst : review findings, fixes and covering runs
   ==========================================================================

=======================
Arras-MRT design review
=======================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases through
it, recomputing its budgets and looking for the design's own hazards. Rows R1 to
R14 come from the review of the plan before design work, and rows C1 to C6 from
a second review of the tracker's micro-architecture. Rows A1 to A5 are changes
made to the architecture while the specification was written, which were
reviewed in the same way. Rows A6 and A7 are changes of the floorplan that the
routing runs called for, given with the run that measured them. Rows L1 to L20
come from a review of the edge-column floorplan, its clock trunk and its power
grid (specification, sections 9 to 11 and 13), which replaced the tile rows
after run R6. Rows N1 to N12 come from a review of the half-density band of
global placement and the regions that run R8 placed with it (sections 9, 10
and 13). Each fault is
given in the following table with its failing case, its severity, the fix or the
reason for none, and the run that covers it.

==== ==================================================== ========== ============================================ ==========================
Case Failing case                                         Severity   Fix, or reason for none                      Covered by
==== ==================================================== ========== ============================================ ==========================
R1   Fragments 70 and 71 at base 0 in successive cycles   Critical   Lookup in M against the registered table,    update_pipeline.m,
     both miss the table and both allocate. The spare                corrected in U by its own pipeline's         +test=back_to_back
     entry is never freed, and eight such pairs fill the             previous set or allocation.
     table.
R2   Fragment 64 first, then 0 to 63 in order. Every base Serious    W moves exposed table bits into the window   update_pipeline.m,
     move exposes block 1 and schedules a merge, 64 in               it writes. A merge is scheduled only when    +test=overflow
     all, and the bank falls to about 265 M/s.                       the bit at the new base came from the table.
R3   A late copy of a fragment of a completed transfer    Critical   Generation bit, count 0 while unknown,       tracker_messages.m,
     reopens it, and after reuse the real fragment is                complete when the base equals the count.     +test=completion
     dropped as a duplicate. The context also needed 34              Same generation is a duplicate, the other
     bits.                                                           reopens. Completion frees the entries. At
                                                                     most 32,767 fragments.
R4   A registered ack_ready or tx_grant_ready repeats an  Critical   The ready inputs drive the output register's +test=backpressure, placed
     event, loses one, or halves the rate.                           load enable directly, with a spare entry     timing at SS
                                                                     ahead. The ready outputs are registered,
                                                                     with a skid entry at each input.
R5   With weights of 1 the reload cycle grants nothing    Serious    A second find-next-set picks in the reload   +test=sprayer
     (rate 4/5 with four paths, 1/2 with one). Loss                  cycle. The minimum weight is at least 1.
     feedback can bring all weights to 0, and tx stalls              With no enabled path, tx_req_ready is low
     for good.                                                       and no_path is set.
R6   rst_n alone clears the core side of a toggle         Critical   Four-phase level handshake idle at 0 on both +test=resets,
     handshake. After release the core repeats the last              sides, with core_ready synchronized to pclk. +test=registers
     write, and every later read returns the previous                Not ready ends an access with pslverr.
     access's data.
R7   Gated registers get no edge during the synchronous   Critical   The enable of each clock gate is ORed with   Four-state reset
     reset, so path enables, weights and counters stay               its domain's reset.                          simulation
     unknown after reset.
R8   scan_en held at 1 in shift leaves the gated          Serious    scan_en is a free input at 4 ns in shift and Sign-off timing in shift
     registers untimed and their hold unrepaired, and FF             held by case analysis only in func. Hold     mode at FF
     hold then fails at sign-off.                                    repair uses both modes.
R9   The U loop with a 16-bit compare, a wide fan-out and Critical   Classification and block candidates in M, a  Placed timing at SS
     a 16-bit add is about 1,200 ps in LVT at SS against  (estimate) registered consumed mask, a one-gate bit
     a 750 ps budget.                                                set, and a new base joined from a block
                                                                     candidate and the first-zero index.
R10  The cells ceiling allows 150,000 synthesized cells,  Note       No change. The ceiling bounds the            Placed-instance count in
     and the limits hold no skew or insertion target.                synthesized netlist, whose count moves with  each run record, the
                                                                     settings. Size is held by the placed-        project's clock script
                                                                     instance count, UPDATE_PIPES and the fixed
                                                                     outline, and skew and insertion with SRAM
                                                                     pins by the clock script.
R11  All 64 transfers in one bank give exactly 531.35 M/s Serious    sustained_mfps comes from the workload over  +test=workload,
     against 531.0, so one merge in 1,500 arrivals or a              all banks in a steady window. The one-bank   +test=one_bank
     window that includes the fill fails the figure.                 run prints its own figure on in-window
                                                                     traffic.
R12  Ack registers fed through the macro rows arrive      Serious    A north-strip tap on the trunk, and port     Sign-off clock check at SS
     about 55 ps from the mean clock arrival, past the 47            registers within 30 ps of the mean.          and FF, the project's
     ps limit.                                                                                                    clock script
R13  R to A cannot stall. If D stops only when a result   Serious    D dispatches only against a free credit that +test=backpressure
     FIFO is full, the ops already in R, M, U and W                  counts results in flight.
     overrun it.
R14  Sign-off adds the macro power estimate to the        Note       No change to the limit, which is then        Sign-off power and IR
     macros' Liberty clock energy, so IR sees about twice            stricter than the estimate alone. The grid   checks
     the estimate.                                                   is sized for the sum.
C1   Fragment 70 held at base 0, then 1 to 63 and 0.      Critical   Record by the fragment's own block. Release  update_pipeline.m,
     Looked up by the fragment's own block, the jump to              from both blocks that the written window     +test=overflow
     64 never releases block 1 and the transfer stops at             spans. W carries the bits released by each W
     70. Looked up by the block after the base, the next             into the next W of the same transfer.
     op's lookup races the release in W and its fragment
     lands in a freed entry. An op forwarded from U also
     writes a window without the bits that the previous W
     released.
C2   A late fragment of the previous generation is        Critical   An open transfer flags a fragment of the     tracker_messages.m,
     recorded in an open transfer of the new one. A new              other generation as stale and changes        +test=completion
     generation 0 still at base 0 and count 0 equals the             nothing. The base's spare bit becomes an
     idle word, so a late fragment can reopen it.                    explicit open flag.
C3   Base 63 with 64 to 126 received, then 63 and 127 in  Critical   M also forms block + 2, and U selects with a update_pipeline.m,
     successive cycles. The second op's candidates were              registered flag that the previous U crossed  +test=back_to_back
     formed from base 63, so its base becomes 64 instead             a block.
     of 128.
C4   An entry emptied in W is still valid in the state    Critical   W's frees are forwarded to the lookup in M.  update_pipeline.m,
     that the next op looks up in M. That op sets a bit              An entry that receives a set in the cycle it +test=overflow
     in it while another pipeline allocates it, marking a            would be freed is kept.
     fragment of another transfer.
C5   Reset assertion from the asynchronous synchronizer   Serious    Assertion and release both pass two plain    Four-state reset
     reaches synchronous logic at any point of the cycle             flops after the asynchronous synchronizer    simulation, +test=resets
     and can corrupt a core register or leave half an ack            before any logic or clock gate uses the
     event.                                                          reset.
C6   A second APB access right after the first finds the  Serious    pslverr at once only when core_ready is 0.   +test=registers
     previous acknowledge still 1 and ends with pslverr.             With the old acknowledge still 1, pready
                                                                     stays low until it clears, and then the
                                                                     access starts.
A1   The context becomes base 15, open 1, count 15 and    Note       Sequence 32,767 and above is out of range.   tracker_messages.m,
     generation 1 (C2). A transfer of 32,767 fragments                                                            +test=completion
     ends at base 32,767, which fits, and a sequence of
     32,767 or more cannot be held.
A2   The table reaches the two blocks after the window    Note       Record by the fragment's own block, release  +test=overflow
     (distance from the base below 128). Base 10 puts                from the two blocks the window spans (C1),
     fragment 137 in block 2, not block 1, and 138 is                NACK from 128 past the base.
     NACKed.
A3   Ack events gain the stale and merge flags. Without   Note       Flags stale (bit 107) and merge (bit 109).   +test=completion,
     them a stale fragment reads as a duplicate, and a               At most one of duplicate, nack, out_of_range +test=overflow
     merge event reads as an arrival on path 0.                      and stale is set.
A4   Both resets get a minimum of 50 ns. The plan gave    Note       rst_n and presetn are held for at least 50   +test=resets at 50 ns,
     three pclk periods plus the synchronizer depth                  ns, five pclk periods, which covers both     four-state reset
     without a figure. With the two extra flops of C5, a             domains with a period to spare.              simulation
     presetn assertion acts on the pclk logic at the
     third edge and reaches the core about 32 ns after
     the pin falls.
A5   Base 0 with 1 to 63 received, then 0 and 130 in      Serious    M adds a far class (128 to 191 past the      update_pipeline.m,
     successive cycles. M classes 130 as beyond and NACKs            base), which U records when the previous U   +test=back_to_back
     it, but handled in order it lies 66 past the new                consumed its position and NACKs otherwise.
     base 64 and must be recorded.
A6   Pipeline 0 serves banks 0 and 4, whose tiles stood   Serious    Each pipeline's two tiles side by side in    Run F1, plan F
     in one column in both rows, so every pipeline                   one row. Overflow 452,613 tracks.
     spanned the channel. Global routing of the placed
     block overflowed by 583,244 tracks (run F1).
A7   With the tiles of A6 in the outline 1.5 times wider  Serious    Outline 1.5 times taller than wide, the four Run F1, plan T
     than tall, M2, M4 and M6 are 90 to 98% used and the             pipelines stacked in rows. Overflow 175,092
     vertical layers 31 to 63%, and global routing                   tracks. Run R18 routes with no
     overflows by 452,613 tracks.                                    violation.
L1   Window macro at 4.2 mA on three M5 straps, each      Serious    M6 and M7 straps kept over the macros and    Next full sign-off (ir);
     joined to M8 only every 21.6 um: 14.5 mV in the                 their halo, joining M5 to M8 every 5.4 um.   run F2 compares the grids
     strap and 10 to 16 mV in the two-row via stack, 3.5             The analyzer's ratio is not carried over     on the analyzer only
     to 4.3% of VDD. The estimate of 1.8% carried a                  to sign-off (section 11).
     ratio from a model that differs 6.8 times.
L2   The macros' clock energy is 1.345 pJ on each edge,   Note       Section 11 gives 68.6 mW and the workload    Run R6 (power)
     so at full rate 68.6 mW, not 34.3 mW.                           figure of run R6.
L3   At the flow's clock wire resistance (51.4 ohm/um)    Serious    Trunk on M7 and trees on M5 and above with   Clock script on the next
     the 320 um trunk alone takes 245 ps, and the far                a non-default rule; tree estimated with      routed database
     flops arrive at about 428 ps against 350.                       those layers (section 10).
L4   Taps 0 to 320 um along the trunk: modelled arrivals  Serious    A target arrival of 300 ps at every tap's    Clock script on the next
     from 148 ps (control) to 293 ps (pipelines 0 and 2),            sinks, near taps padded (section 10). The    routed database
     145 ps apart against 80 ps of skew.                             trunk itself is not built yet.
L5   The overflow table's paths have no budget, and wire  Serious    Section 13.5 gives the distances and the     Run F2 (-124.2 ps on
     alone (up to 182 ps both ways) cannot explain the               fallback (register or duplicate).            global routes); next
     650 ps miss of run R6.                                                                                       routed run
L6   The block is 1.9 times the estimate of 50,000        Serious    Shared feedback adjuster (86,141 cells       Synthesis of the
     instances; four pipelines alone exceed it.                      after synthesis, was 93,841); planned size   shared-adjuster RTL
                                                                     per unit in section 9.1.
L7   Bank 5's read pins to pipeline 1's centroid: about   Medium     Budget restated in section 13.2 with 70 ps   Placed and routed timing
     93 um (109 um from the context), not 45 um.                     of extra slack for the SS macro model.       at SS
L8   A context's pins face a channel without rows, and    Medium     Buffers at the field edge, 22.5 um away;     Clock script; hold at FF
     banks 5 and 7 have sprayer flops as their nearest               SRAM clock buffers on leaves of their own
     leaves.                                                         pipeline (sections 9.3, 10).
L9   No skew or clock OCV term in the budgets: a macro 30 Medium     40 ps of local skew in sections 13.1 and     Placed timing at SS
     ps late into a flop 30 ps early costs 60 ps.                    13.2.
L10  The macros' SS timing may be 1.34 to 1.42 times      Low        70 ps of slack kept on read paths            Routed timing at SS
     their TT figure, 50 to 67 ps more than the derate.              (section 13.2).
L11  64 transfers whose numbers share bits 2:0 all use    Medium     None in the design: the requirement's        +test=one_bank_merges:
     one bank, and with one merge per 16 arrivals the                workload spreads the transfers; section      523.3 M/s (estimate) at
     rate falls to 500 M/s against 531 M/s.                          13.4 states the one-bank rate.               one merge per 64 arrivals,
                                                                                                                  the most that the arrival
                                                                                                                  rules sustain. Goal missed
                                                                                                                  and listed open
                                                                                                                  (verification, 2.7)
L12  Centring a context (0.6 um) puts its pins 24 nm off  Medium     The script snaps the context to the M4       Run F2 floorplan; check
     the M4 tracks.                                                  track (0.576 um); section 9.3 says so.       of the macro origins
L13  The IR limit is shared with the NIC grid, and the    Medium     2% for the block's own grid and 1% for the   Next full sign-off;
     plan gave the block all of it.                                  NIC (section 11, integration notes).         integration notes
L14  Global routing of the placed block still             Serious    Shared adjuster, grid without M6 and M7      Runs F2 and the next
     overflows (36,626 tracks).                                      straps over the logic, repair after global   global routing
                                                                     routing.
L15  Utilization stated as 52.4%; the figures give 51.9%. Low        Corrected (section 9.1).                     .
L16  No rows in the 2.16 um margin or in the halo to hold Low        Reworded (sections 9.1, 9.3).                .
     buffers.
L17  The fb input budget is 430 ps, not 450 ps, and a 200 Low        Reason corrected (section 6).                .
     um wire fits in it.
L18  M5 straps depart from power on M8 and M9 without a   Low        Reason given (section 11).                   .
     reason.
L19  Two-row via stacks block about six M6 tracks each,   Low        Corrected (section 11).                      .
     not a few.
L20  Channel widths and the size ratio stated loosely.    Low        Corrected (sections 9.1, 9.3).               .
N1   Far corners of the pipelines' ranges lie 214 to 261  Serious    Each pipeline holds the table entries that   Run G2 (global routes,
     um from the table's, 101 to 157 ps each way, and the            it owns in a view beside it (sections 5.3,   before repair); make
     update loop crosses taps that section 10 does not               9.2, 13.5), proved equal to one table        table_proof; run R13
     balance, so 80 ps of skew applies: 359 ps left for              (``make table_proof``). Run R13's sign-off   sign-off slack
     logic against the 13.5 budget.                                  meets setup at SS by 24.7 ps.
N2   Bank 0 to the far corner of pipeline 0's range is    Medium     Section 13.2 gives the new distances. Run    Run R13 sign-off slack
     236 um from the window pair and 255 um from the                 R13's sign-off meets setup and hold on
     context, 94 to 153 ps against 37 to 65 ps in section            every path at every corner.
     13.2.
N3   Sections 9.2 and 13.2 said pipelines 1 and 3 lie     Medium     Corrected (sections 9.2, 13.2).              .
     north of their southern banks. Pipeline 3 reaches 35
     um below bank 7, and pipeline 1's range lies almost
     inside pipeline 0's.
N4   Bank 5's pins lie 4 um from the sprayer and 19 um    Medium     Open. The leaf is to be chosen among the     Clock script on the next
     from pipeline 1, so the nearest ungated flop's leaf             bank's own pipeline flops.                   routed run
     of section 10 is a sprayer leaf, on a tap that is
     not balanced to the bank's pipeline.
N5   At the plan's 45 ps per 50 um, the north, centre and Medium     Open with the clock trunk (clock_trunk in    Clock script on the next
     pipeline 0 and 2 taps reach 386 to 474 ps of                    signoff/pending).                            routed run
     insertion against 350 ps.
N6   The centre tap feeds the result FIFOs, which section Medium     Open with the clock trunk.                   Clock script on the next
     9.2 now puts in the north band, 75 to 111 um away,                                                           routed run
     and the dispatch's far corner is 182 um from it.
N7   The band is 8 um east of the centre line, covers 52% Medium     Section 9.2 states the 50% against 62% (66%  Run F3 (plans Q9 to Q13)
     of the row area for a table of about 680 um2, and               after the timing-driven passes) and the
     the plan did not state its density against the                  reason for its position.
     target.
N8   The plan gave no figures of the band plan.           Medium     Sections 9.1 and 13.2 give run R8's;         Run R8
                                                                     runs/route_r8.rst holds the rest.
N9   Run R8 routes 111,892 instances against the          Serious    Open (placed_instances in signoff/pending).  Run R8
     requirement's estimate of about 50,000, and section             Section 9.1 derives the size per unit.
     9.1 called the estimate a target.
N10  The band runs through the north band and takes 467   Low        Open. A band ending at y = 198 um of the     Run F3, plan Q14
     of its 2,471 um2 of rows, so the ack merge spreads              core overflowed by 19,532 tracks against
     24 um south among pipelines 0 and 2 and the                     2,276 (plan Q14), so the band keeps the
     dispatch.                                                       full height. The ack merge and the dispatch
                                                                     drive most of run R8's remaining overflow.
N11  Bank 5's data cross the sprayer horizontally, on M4  Low        Corrected (section 9.2).                     .
     and M6, not on M5 and M7.
N12  Section 9.1 said the RTL had not changed since the   Low        Corrected (section 9.1). The context clock   .
     freeze, although two changes followed with their                buffer's place in section 10 stands open
     commits.                                                        with N4.
==== ==================================================== ========== ============================================ ==========================

Bench runs are named by their plusargs, and the Murphi models
(``model/murphi/tracker_messages.m`` and ``model/murphi/update_pipeline.m``) are
run by ``make model``. The fixes are described in the specification, section 5
for the tracker, sections 7 and 8 for the APB bridge and the resets, and section
10 for the clock tree.

2. State of the covering runs
=============================

The rows covered by the bench, the Murphi models and placed timing have passed
as given in the verification plan, apart from L11. Row L11 and the rows that
wait for layout stand as given in the following table, the latter as of run
R18 (``runs/route_r18.rst``), the latest routed database and its sign-off.

==== =========================================================================
Case State
==== =========================================================================
R7   The four-state reset simulation passed on the final netlist of run R18,
     with no unknown control output in its seven phases.
C5   As for R7.
A4   As for R7. The simulation holds each reset for at least 100 ns.
R8   Shift-mode setup is met in run R6; shift-mode hold missed by 234.7 ps
     at SS on the scan_en paths to the SE pins (commit 5cee29c moved the
     bound, commit 2c24a34 bounds it by the 10 ns shift period,
     ``runs/route_g1.rst``). At the sign-off of run R18 shift-mode setup is
     met at every corner (+747.1 ps at SS), and hold is met in both modes at
     every corner (+17.6 ps at SS, +11.7 at TT, +4.2 at FF), the scan_in
     paths that run R17 missed by up to 4.3 ps included. Slack figures are
     estimates on the SRAM views. Met.
R10  Run R6 placed 114,530 instances against the plan's 50,000 or so, run R7
     100,221 after the changes of run F2 (specification, section 9.1).
R12  The sign-off read a port register skew of 80.9 ps at SS against 47.05 ps
     on run R6's routed parasitics, and 53.9 ps (9 of 402 registers, the ack
     merge's outputs) after run R11's ECO; the project's clock script read
     58.0 ps from the mean against the plan's 30 ps. Run R18: the sign-off
     reads 16.3 ps at SS against 47.05 ps, and the project's clock script
     17.3 ps against 30 ps. Met.
R14  Run R18: 139.4 mW from the workload run and a static drop of 1.86% on
     VDD and 2.46% on VSS, estimates on the abstract SRAM models. The
     sign-off's power and IR checks passed their items. VSS stays over the 2%
     share of the integration notes (ir_share in ``signoff/pending``).
L11  The one_bank_merges run passes its own checks and gives 523.3 M/s of
     arrivals against 531.0 (commit fec8e7c, an estimate on the abstract SRAM
     models). Open as a goal of the sign-off (``signoff/pending``,
     mrt:goals:bench_one_bank_merges_mfps).
N1   Run R8 on global routes after repair: the table's map into pipeline 2
     misses by 38.7 ps, the worst path by 41.1 ps. Run R11: -134.3 ps on
     global routes after repair, -292.9 ps at the sign-off of its 21-pass
     route, and -212.5 ps (total -42.7 ns) after its ECO, on the paths
     between the pipelines and the overflow table across the band; after the
     ECO the worst path leaves pipeline 2's bank register, crosses to the
     table and back on two nets of 111 and 169 ps of wire. Commit cb3d7ca
     gives each pipeline a view of the table with the entries it owns; run
     G2 places each view beside its pipeline, and on the global routing
     stage's routes before repair (x 1.25 at SS) setup reads -196.1 ps
     against -384.2 ps of run R12 (-74.2 ps on a 3-pass route, with no path
     between a pipeline and the table among the 20 worst), and -264.9 ps
     after the stage's repair (R12: -297.0 ps), with 205 of 1,484 failing
     endpoints still on the lookups' ``w_map`` registers. Run R18 meets setup
     at every corner on sign-off's extraction, by 31.1 ps at SS (an estimate
     on the SRAM views) on a path inside pipeline 1 from ``w_base_mask[62]``
     to ``result_event[95]``. Met. N4, N5 and N6 stand with the trunk
     (clock_trunk in ``signoff/pending``), and the tool's tree meets the clock
     script's figures on R18.
N9   Run R8: 105,785 placed, 111,892 after the repair on global routes; run
     R11: 111,869, and 112,883 after its ECO; run R17: 108,013 placed; run
     R18, on R17's placement: 110,602 after the ECO. Open.
N10  Run R8: of the 1,532 tracks of overflow left after the repair, nets of the
     ack merge and the dispatch make up most of the gcell entries. Run G1:
     with the layer adjustments of commit 419fc34 and 20 passes, global
     routing of run R8's repaired database leaves no overflow. Detailed
     routing of it (run R9) left no marker in the north after pass 5; run
     R11's of the padded placement left 11 there after pass 5, all at one
     spot (x 58.8, y 199.8 um). Run R18 routes with no violation.
==== =========================================================================

