Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the partition boundary and the corners, the clock and
power plans, and the design's own hazards. A second review of the plan added
cases R2-1 to R2-5, and the top's first global route added DR-14. The port-0
stations and the local reset release, which replaced the register port's
five port-0 buses after the RTL freeze (run ``port0_stations``), were
reviewed in the same way and added ST-1 to ST-9. Their request and result
rings then gave way to one ring that returns to the register port (run
``port0_stations``), which revised ST-3, ST-4, ST-6, ST-8 and ST-9 and added
ST-10. The top's sign-off runs after the freeze found SO-1 to SO-9. A later
review of the stations and the local reset release, by a reviewer who had no
part in that change, found SR-1 and SR-2. The plan for releases 1.2 and
1.3 was reviewed against the released design's documents, constraints and
sign-off configuration, which found RL-1 to RL-5. The plan of release 1.4,
the trigger on the edge of the cycle start as a change in the metal layers,
was reviewed against the signed-off release 1.3 (its RTL, register port,
flow scripts, floorplan and run records) and the ECO of release 1.1, which
found RE-1 to RE-4. Their covers name make targets, files and runs of commit
5eaf457, at which release 1.4 was signed off. The sources of release 1.5
hold the change, so those targets are not part of later commits. Each fault
below is shown by a failing case. The fix is in the
specification (:doc:`specification`, :doc:`interface`) or the floorplan
(:doc:`floorplan`), and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A third-order CIC by 16 alone passes a neighbouring harmonic 1 MHz away
       at −8.3 dB, so at f_rev = 1 MHz a partition set to harmonic 2 reports
       74% of harmonic 3. At harmonic 1 the image at 2 MHz lies below the
       decimated Nyquist frequency and turns a gain of j by 60 degrees.
     - high
     - f_rev range 0.4 to 2.0 MHz. CIC followed by four first-order low-pass
       sections at the decimated rate on one shared multiplier, at least 49 dB
       of rejection from 0.4 MHz (Specification, Filter and decimator).
     - bench run ``filter``; ``model/blff_model.py --response``
   * - DR-2
     - With ``pll_ref_clk`` stopped, a lock synchronized by the stopped clock
       never falls, the partitions' reset never arrives, and on restart a
       pending table write runs on unlocked edges.
     - high
     - Core reset asserts asynchronously from ``core_rst_n`` or lock low,
       reaches each partition's ``rst_n`` asynchronously and releases through
       a reset synchronizer in each level (Specification, Resets).
     - bench run ``pll_lock``
   * - DR-3
     - Shifting 0101 through the reset synchronizers toggles the core reset
       and clears the chains being shifted. Lock is low in shift.
     - high
     - In ``test_mode`` every reset synchronizer passes its input through and
       the lock term is masked. Reset crossing entries apply to ``func`` only.
     - bench run ``test_mode`` (resets pass straight through, lock masked);
       ``make check-scan-harmonic`` and ``make check-scan-top`` through all 20
       chains; sign-off ``crossings`` (run ``top_routed``)
   * - DR-4
     - At 3,075 x 1,870 um the top's own cells, SRAMs and PLL fill 42% of the
       core less the partitions, and a 683 um SRAM in the west region fixes it
       at 700 um, so no 1.6:1 outline reaches 46%.
     - high
     - ``u_sram_freq`` moves into the north SRAM row across the join of
       ``u_harm0`` and ``u_harm1``, and the west region shrinks to about
       450 um.
     - ``make check-utilization`` and ``make top-check`` on the placed top
   * - DR-5
     - Port 0 of each SRAM (70 met4 pins) faces the die edge, where a 26 um
       strip holds about 45 tracks.
     - high
     - A 50 um routing strip between each SRAM row and the die edge.
     - top routing with no router violation (run ``top_routed``)
   * - DR-6
     - A host write to the gain word being prefetched, in the prefetch cycle,
       leaves the word read undefined for a whole segment.
     - medium
     - Port 1 reads only in known cycles, and a port-0 write to that SRAM is
       issued only in a cycle without a port-1 read. The read returns the old
       word.
     - bench run ``collision``; assertion in ``blff_sram_512x32``
   * - DR-7
     - A trigger at segment 300 that fetches one word interpolates from
       breakpoint 301 to 1, and a trigger in a prefetch cycle asks for two
       reads at once.
     - medium
     - Every trigger starts a 16-sample load frame that cancels any prefetch
       and loads breakpoints 0 and 1. The ramp starts 16 samples after the
       trigger.
     - bench run ``schedule``
   * - DR-8
     - A core reset just after ``reg_ack`` rises lets the host take 0 as read
       data. A ``reg_rst_n`` during a write that clears held address and data
       writes 0 to address 0. Accesses while the PLL relocks never end.
     - medium
     - Held address and data have no reset, core ready is synchronized into
       ``clk_reg`` and taken by one flop that the core reset leaves alone,
       and accesses to a core in reset are refused at once with a sticky
       status bit (Interface, Where requests meet).
     - bench runs ``reset_core`` and ``reset_reg``, ``make check-core-reset``,
       and sign-off's crossings check with the ready flag held to three
       stages
   * - DR-9
     - A skew split of 0.3 + 0.3 + 0.2 ns equals the 0.8 ns limit, while the
       tree builder gave 270 to 330 ps at about 17,000 gated cells, and the
       derate adds 0.44 ns.
     - medium
     - Skew is read without derate, split 0.25 + 0.25 + 0.15 ns with 0.15 ns
       in reserve; the top's share later became 0.40 ns (SO-8).
     - ``make check-clock-tree``: 0.530 ns across both levels (run
       ``top_routed``), 0.277 ns with the trunk (run ``top_clock_trunk``)
   * - DR-10
     - In a 700 um west region the SRAM leaves 8.45 um on each side, less than
       the 14 um rows need for taps.
     - medium
     - As DR-4, with 60 um between SRAMs in a row.
     - ``make top-check`` and the routed top (run ``top_routed``)
   * - DR-11
     - Insertion budgets of 3.2 + 2.0 ns leave 0.2 ns against 5.4 ns, less
       than a 5% derate on 5.2 ns.
     - low
     - Insertion read at ss without derate, split 3.0 + 2.0 ns with 0.4 ns in
       reserve.
     - ``make check-clock-tree``: 5.186 ns (run ``top_routed``)
   * - DR-12
     - The latency table adds to 12 while the text claimed three spare stages,
       and the summer's registers were unclear.
     - low
     - Exactly 12 registers in the stated order, four spare (Specification,
       Sample timing and latency).
     - bench latency check in every run; ``make check-registers``
   * - DR-13
     - ``sched_bp_data`` arrives at 6.667 + 0.58 ns, and a late SRAM clock plus
       derate bring it to 8.01 ns, over an 8.0 ns budget.
     - low
     - Partition budget for ``sched_bp_data`` of 9.0 ns.
     - partition port-budget timing in sign-off; ``make check-flat-timing``
       (run ``top_routed``)
   * - R2-1
     - A trigger 8 cycles into a frame makes one CIC interval 8 or 24 samples,
       so the combs give a wrong value of about 3.7 x 10^8 that wraps, and
       three garbage vectors reach the drive at the ramp start.
     - high
     - The ramp start clears the integrators, combs, low-pass states and the
       vector in every partition, and frames restart there.
     - bench run ``restart``
   * - R2-2
     - No port exports ``clk_core``, so the converter blocks cannot see the
       phase to which the 6.0 ns and 5.3 ns budgets refer. At the slow corner
       a reference-aligned converter clock misses setup.
     - high
     - ``clk_out_west`` and ``clk_out_east`` forward ``clk_core``, tapped at the
       port registers' insertion delay (Interface, Converter clocks).
     - bench launches and captures on them in every run; ``make
       check-clock-tree``: +0.337 ns and +0.332 ns against the port registers
       (run ``top_routed``)
   * - R2-3
     - The prefetch reads breakpoint k+1, which is already held, and at
       ``SEG_SHIFT`` = 4 the trigger's reads leave no slot for breakpoint 2. A
       pair shifted on the load strobe applies a fraction near 1 to the next
       pair.
     - medium
     - Breakpoint k+2 is read into a holding register and moved into the pair
       at the segment boundary. The load frame is separate from segment 0.
     - bench run ``schedule`` with ``SEG_SHIFT`` = 4
   * - R2-4
     - An asynchronous core reset just before an SRAM clock edge changes its
       address and select inside the setup and hold window, which can disturb
       stored words.
     - medium
     - SRAM address, data and control pins come from registers without
       reset, and the reset clears only the enables upstream of them.
     - ``make check-sram-pins`` on the synthesized top; tables read back
       after every reset in bench runs ``reset_core`` and ``pll_lock``
   * - R2-5
     - A table write held back one cycle from slot 0 lands in slot 1, where
       the trigger's read of word 1 takes place.
     - medium
     - The write is checked again in every cycle and issued only in a cycle
       without a port-1 read of that SRAM.
     - bench run ``collision`` (word 1 after a trigger); assertion in
       ``blff_sram_512x32``
   * - DR-14
     - Met1 to met4 are blocked over the partitions, so every net to an
       interface pin runs along the 25 um center channel, which holds about
       115 horizontal tracks against about 160 nets. The top's first global
       route overflowed by 4,474 tracks there (run ``top_plain_channels``).
     - high
     - The configuration and scan pins move to the partitions' breakpoint
       edge, the broadcast pins stand in one order on every copy, the SRAM
       channels widen to 54 um, the feeds to the far partitions run along the
       south SRAM channel, and the channels between partitions hold no rows.
     - top global route, 511 tracks over at placement down to 22 after the
       clock tree, and detailed route with no violation (run ``top_routed``)
   * - ST-1
     - A write that the register port lets go in a cycle without a port-1
       read reaches ``u_station_gain2`` five cycles later, where it can land
       on the prefetch of its own word and leave the word read undefined for
       a segment.
     - high
     - The hold moves into each station, which sees ``bp_read_next`` in the
       cycle in which it would issue (Interface, Where requests meet).
     - bench run ``collision`` (16 writes aimed at port-1 reads, held one and
       two cycles as seen with a monitor outside the bench); assertion in
       ``blff_sram_512x32`` in four-state simulation
   * - ST-2
     - A trigger one sample after a prefetch request raises ``bp_read_next``
       in two consecutive cycles. A station that waits one cycle only issues
       into the trigger's read of word 0.
     - medium
     - The station checks ``bp_read_next`` again in every pending cycle. The
       wait is at most two cycles.
     - bench run ``collision`` (seven triggers one sample into a prefetch
       frame, with writes to word 0 and 1)
   * - ST-3
     - A second table access launched before the first is back would travel
       the ring behind it. A write to ``u_station_gain0`` launched while a
       read of ``u_station_gain2`` is on the ring comes back first, and the
       register port answers the read with the write's data.
     - medium
     - One table access is outstanding at a time. The core side starts the
       next only when the one before has come back.
     - every bench run (back-to-back table writes and reads, with the
       testbench's acknowledge time-out); run ``registers``
   * - ST-4
     - ``reg_rst_n`` drops during a table read on the ring and the host's
       next request crosses before the abandoned result is back, which then
       answers it with another word.
     - medium
     - The core side marks an access abandoned when the request falls while
       it is outstanding, and never acknowledges its result. With a read
       taking 10 core cycles, the next request reaches the core at least
       four core cycles after the result, so no port sequence reaches the
       mark today. It keeps a longer ring safe.
     - bench run ``reset_reg`` (reg_rst_n with a write on the ring, its
       access ends without a response, the word whole); the case itself is
       listed as not checked in :doc:`verification`
   * - ST-5
     - The stations leave the core reset after the register port's core
       side. A request that reached a station still in reset would be lost
       and hang the port.
     - medium
     - The stations release two edges after the core side, which arms at the
       eighth edge after its release at the earliest, six edges after every
       station (Specification, Core reset distribution).
     - bench runs ``reset_core``, ``pll_lock`` and ``test_mode`` (table
       accesses after every reset), with the stations' assertion that no
       request reaches a station in reset; ``make check-reset-x``
   * - ST-6
     - A core reset with a write on the ring, waiting at its station or
       issued to the pins. A reset that cleared the request registers, which
       drive the pins, would move address and data inside the SRAM's setup
       window.
     - medium
     - The request registers and the enable register have no reset, and the
       enable's input is cleared instead, so an issued access completes
       whole and a pending one is dropped.
     - bench run ``reset_core`` (a write and a read for ``u_station_gain2``
       on their way to it, a read of gain table 0 at its station, a read and
       a write of gain table 0 on their way back, words read back whole);
       ``make check-sram-pins``, which requires each port-0 pin to come from
       the matching request or enable register of the SRAM's own station
   * - ST-7
     - The summer, released by its own synchronizer, leaves reset up to
       three cycles after the partitions, and could lose the first
       contribution.
     - low
     - The first contribution from a sample taken after the release reaches
       the summer ten cycles after the input register leaves reset, eight
       after the summer.
     - drive checks from the first sample in every run after a core reset
       (``reset_core``, ``pll_lock``, ``test_mode``)
   * - ST-8
     - The access time grows from about four to eight ``clk_reg`` cycles, so
       a host timed to the old figure reads too early.
     - low
     - The access time is stated by access kind (Interface, Access time).
     - bench access-time bounds in every run (6 cycles for core registers,
       8 for tables, two more after ``reg_rst_n``)
   * - ST-9
     - ``bp_read_next`` runs from ``u_seq`` in the west region to all five
       stations in one cycle, up to about 2.5 mm to ``u_station_gain1``, and
       the ring's last hop from ``u_station_gain2`` (south-west) to the
       register port (north-west) about 1.7 mm. At each station the incoming
       hop feeds clock gate enables and the sort of the request as well as
       registers.
     - low
     - Every hop and ``bp_read_next`` leave a register and get a whole cycle
       with no logic but the station's hold, its sort of the request, or the
       register port's acknowledge.
     - routed timing of the trial one-ring RTL, +2.897 ns of setup (run
       ``top_station_trial``); not yet run on this RTL
   * - ST-10
     - Every station loads each request that reaches it into the registers
       that drive its SRAM's pins. A request that passed a station while it
       held an access (waiting for a port-1 read, or a read between the pins
       and the data register) would change that access's address, data or
       write flag at the pins.
     - medium
     - None can arrive, because one table access is outstanding at a time
       (ST-3), an access abandoned by ``reg_rst_n`` included, and a core
       reset clears every held access with the ring's valid flags.
     - an assertion in ``blff_table_station`` that no request arrives while
       the station holds one, in every bench run in Verilator and in
       four-state simulation; it fired in both on a copy of the RTL whose
       pending flag never clears

   * - SO-1
     - The converter budgets counted from the port registers' mean clock
       arrival, 0.21 ns (west) and 0.16 ns (east) before each forwarded
       clock's edge at its pin, so the ADC's setup was timed kinder than the
       converter sees it, and no timed path stood behind "the budgets hold at
       every corner" (sign-off of run ``top_routed``).
     - medium
     - The forwarded clocks are generated clocks on their ports, and the
       6.0 ns and 5.3 ns count from them (Interface, Converter clocks).
     - sign-off ``slack`` and ``clocks`` with the limits' ``against = "pin"``
       (runs ``top_forwarded_clocks``, ``top_stations_routed``)
   * - SO-2
     - Five port-0 buses of about 400 nets ran up to 2 mm along the rowless
       edge strips, so 158 ``dout0`` pins drove up to 0.073 pF against
       0.028 pF and the address pins reached 1.81 ns of slew (sign-off of
       run ``top_routed``).
     - high
     - Port-0 stations in rows in front of each SRAM, on one ring
       (ST-1 to ST-10, :doc:`floorplan`, Channels and strips).
     - sign-off ``electrical`` with no miss (run ``top_stations_routed``)
   * - SO-3
     - The sample and phase of ``u_harm1`` and ``u_harm3`` were driven from
       the center channel's west end over 1.8 mm without a repeater: 67 of
       the 76 slew misses of run ``top_routed``.
     - high
     - They enter the middle channel beside their pins, from its south and
       north ends (:doc:`floorplan`, Channels and strips).
     - sign-off ``electrical`` (runs ``top_station_trial``,
       ``top_stations_routed``)
   * - SO-4
     - Case analysis holds ``test_mode`` constant in the layout's sessions,
       so its nets got no slew and no repair, and the broadcast feeds drove
       ``test_mode`` of two partitions from one buffer 2.7 mm away: up to
       1.27 ns at sign-off, which holds static nets to the limit too.
     - medium
     - Repair runs with the case value lifted, and scan and test pins get no
       broadcast feed.
     - sign-off ``electrical`` (run ``top_station_trial``)
   * - SO-5
     - Rows added in the edge strips had no met5 strap of one supply inside
       the strip, so their rails floated (run ``top_read_data_bands``), and
       a strap moved into a strip landed 2 um south of the PLL halo, where
       the router then shorted three nets of the PLL's pins.
     - medium
     - The power grid script chooses the met5 offset so that each strip holds
       both supplies and no strap lies within 15 um south of the halo, and
       fails otherwise.
     - the script's own check, sign-off ``grid``, ``ir`` and ``drc`` (runs
       ``top_station_trial``, ``top_stations_routed``)
   * - SO-6
     - The kit's scan flops time D against the clock whatever SCE is, so in
       ``scan_shift`` the register port's crossings were timed, and shift
       hold repair put 6 ns of delay cells on ``u_regs.hold_wdata[18]`` to
       ``u_regs.bp_last[3]``, which then missed functional setup.
     - medium
     - No hold check at D in ``scan_shift``, with its proof.
     - ``make check-scan-capture`` (57 cells proved, each SCE traced to
       ``scan_en``); scan shift simulation through every chain (run
       ``top_forwarded_clocks``)
   * - SO-7
     - One synchronizer in the west region released the core reset to the
       summer at the east edge through about 25 repeaters, a recovery path
       that moved by 2 ns between placements and missed by 1.5 ns on one.
     - high
     - Each station and the summer release the reset through a synchronizer
       of their own (Specification, Core reset distribution), fed from the
       west synchronizer's output since SR-1.
     - sign-off ``slack`` recovery and removal, ``crossings`` (run
       ``top_stations_routed``)
   * - SO-8
     - The builder's clock tree put the partitions' clock pins between 3.0
       and 4.4 ns from one placement to the next and reached 6.26 ns of
       insertion on one, over the 5.4 ns limit.
     - high
     - A planned trunk with padded branches, and the top's skew share set
       at 0.40 ns (Specification, Clock insertion and skew).
     - ``make check-clock-tree`` on three placements (run
       ``top_clock_trunk``) and on the released top
   * - SO-9
     - The flow repairs hold in sessions with both corners loaded, on the
       global route's estimate, and passed a port path that missed hold by
       0.043 ns at ff_n40C_1v95 once routed.
     - medium
     - A hold ECO at ff_n40C_1v95 alone on the routed top.
     - sign-off ``slack`` (run ``top_stations_routed``)
   * - SR-1
     - A core reset pulse short enough to clear the synchronizer of
       ``u_station_gain2`` but not ``u_core_reset_sync``, while a table write
       is on the ring in front of that station. The station drops the write,
       the register port stays busy, and every later table and core register
       access goes without an acknowledge until the next core reset.
       ``reg_rst_n`` does not clear it. Every synchronizer took the
       asynchronous net, whose branches differed by about 4 ns (run
       ``top_stations_routed``). The loss and the hang were shown by forcing
       one station's reset input in simulation. That a real pulse can clear
       one synchronizer and not another rests on argument.
     - medium
     - The stations' and the summer's synchronizers take
       ``u_core_reset_sync``'s output, so its flops alone decide whether the
       top resets. Each unit still releases through its own two flops, two
       edges after the west region (Specification, Core reset distribution).
       The register port gets no time-out. A station is now in reset only
       while the port's core side is in reset or not yet armed, and the one
       reset that clears a station's held access clears the port's busy flag
       too, so no access can be lost on the ring.
     - ``make check-sram-pins``, which fails unless both flops of every
       station's and the summer's synchronizer are reset by
       ``u_core_reset_sync``'s output through buffers; it failed on the
       synthesized top of the RTL before the fix, with all 12 reset pins on
       the asynchronous net. The stations' assertion that no request reaches
       a station in reset, in every run of the top testbench in Verilator
       and four-state simulation; it fired in both when ``u_station_gain2``
       was held in reset while a table access passed it. Timing of the new
       paths into the synchronizers is not yet run on a layout.
   * - SR-2
     - Specification, Core reset distribution, said that every recovery and
       removal path stays inside one unit's region. The summer's
       synchronizer stands in the east region, but it also resets the landing
       registers of ``u_harm0`` and ``u_harm2`` in the SRAM channels at the
       middle channel, 1,587 um away through 17 buffers on the routed top of
       run ``top_stations_routed``.
     - low
     - The specification lists the reset paths that are timed as one-cycle
       recovery and removal paths. Those from ``u_core_reset_sync`` into the
       stations' and the summer's synchronizers and from the summer's
       synchronizer to the far landing registers cross the die with a whole
       cycle, and the rest stay local (Specification, Recovery and removal).
       No design change, since timing passes.
     - sign-off ``slack``: recovery +7.65 ns at ss_100C_1v60 on the far
       landing registers, and the worst removal +0.19 ns at ff_n40C_1v95
       beside the synchronizer (run ``top_stations_routed``). The paths into
       the synchronizers from SR-1 are not yet timed on a layout.
   * - RL-1
     - Release 1.3's hold repair in ``scan_capture`` sees only that mode. An
       earlier repair in test mode put 6 ns of delay cells on
       ``u_regs.hold_wdata[18]`` to ``u_regs.bp_last[3]``, whose ``func``
       bound is 10 ns, and ``func`` setup failed by 2.610 ns (run
       ``top_read_data_bands``).
     - high
     - The capture repair runs with the ``func`` bounds of the crossing paths
       loaded, or under a delay cap per path from ``func``'s slack, and fails
       when a ``func`` bound is missed. Release 1.3 loads ``func`` and
       ``scan_capture`` together at both corners in both capture stages
       (:doc:`floorplan`, Capture cycle).
     - the stages' crossing reports, with capture hold, delay added and
       ``func`` slack per path before and after: 46 delay cells, at most
       0.80 ns added on a crossing, ``func`` setup +1.785 ns unchanged on the
       flow's estimate; ``make check-capture-bounds`` with a 6 ns hold target
       on this crossing keeps ``func`` at +0.109 ns with the bounds and stops
       at −12.273 ns without them (run ``release_1_3``)
   * - RL-2
     - The partition's locked limits bound ``clk_scan`` to ``scan_shift``
       only, so a 50 ns capture clock in ``scan_capture`` would be held to the
       port's 13.333 ns target and fail ``sdc``.
     - medium
     - Both locked limits hold an optional ``clk_scan`` entry for
       ``scan_capture`` at 50 ns, copied in unchanged in release 1.2. It binds
       nothing until the mode exists, and binds from release 1.3 on.
     - sign-off ``lock`` at both levels (runs ``release_1_2`` and
       ``release_1_3``); sign-off ``sdc`` in ``scan_capture`` at both levels
       passes with ``clk_scan`` at 50 ns, period check included (run
       ``release_1_3``)
   * - RL-3
     - Plain spare flops fail the project's own layout checks (the
       partition's rejects any plain flop, the top's wants none), and once a
       change in the metal layers uses one, it stands outside every chain.
     - medium
     - Spare flops are ``sdfrtp_1``, clocked from the nearest leaf, stitched
       into the nearest chain of their clock domain with ``scan_en`` on SCE,
       D tied low and RESET_B high (:doc:`floorplan`, Spare cells).
     - ``make check-scan-harmonic check-scan-top``, whose shift runs count the
       32 and 100 spare flops; ``make harmonic-check harmonic-check-final
       top-check`` pass unchanged; ``make check-spares`` checks each flop's
       tie, scan enable, clock and chain (run ``release_1_2``)
   * - RL-4
     - With groups only at the stations and in the west, broadcast, landing
       and east regions, the landing registers of ``u_harm0`` in the north
       SRAM channel lie more than 416 um from a group, against the 250 um
       target.
     - medium
     - A group in each landing region and at most 450 um apart along both
       SRAM channels, and the rest of the top's logic covered within a
       planning radius of 235 um (:doc:`floorplan`, Top, Spare cells).
     - ``make check-spares`` on the routed top, 235.0 um at most (run
       ``release_1_2``); on the same top with one group removed it fails
       at 417.0 um (``make check-spares-bad SPARES_BAD_LEVEL=top
       SPARES_BAD_DEF=build/top/final/blff_top.def``)
   * - RL-5
     - Once the release 1.1 patch is applied to ``rtl/``, the ECO's make
       rules, which patch a copy of ``rtl/`` with ``--forward``, fail on a
       rejected hunk, so ``make ci`` and ``make signoff`` fail at once.
     - high
     - The commit that folds the change into ``rtl/`` takes the ECO's rules,
       scripts and sign-off files out of the build. Releases 1.0.1 and 1.1
       are rebuilt from their own commits, 4040ea5 and 44e49dd, which the
       README names.
     - CI on the landing of release 1.2 and a clean ``make signoff`` of
       release 1.2 (run ``release_1_2``)
   * - RE-1
     - In the register port's read mux ``return_valid`` comes before the
       address case. A change that ORs ``0xA05 & START_HELD`` into
       ``core_rdata[18]`` gives another next state than the patched RTL when
       a table word returns with bit 18 low while the held address is 0xA05
       and ``START_HELD`` is set, a state that a table read abandoned by
       ``reg_rst_n`` can reach. ``equiv`` of the changed top fails.
     - high
     - ``return_valid`` is among the study's cut nets and in the mapping. Bit
       18 takes ``START_HELD`` only at 0xA05 and with ``return_valid`` low,
       from three cells of ``spare_g29`` beside the read path, and the study
       shows before routing that the mapped cells give the patched next
       state in every case (run ``trigger_edge_study``).
     - ``make te-mapping-check``: equal in all 262,144 cases of the 18 nets
       at the boundary of ``core_rdata[18]``; ``make te-mapping-check-bad``
       fails without ``return_valid`` in 8 cases, the first this one (run
       ``trigger_edge_study``); ``make te-study-equiv``; sign-off ``equiv``
       on the changed top (run ``release_1_4``). Bench run ``trigger_edge``
       reads ``SEQ_STATUS`` after table reads abandoned by ``reg_rst_n``, with
       ``START_HELD`` set and the word's bit 18 low, and the reverse, but does
       not reach the case: the abandoned word comes back before the port takes
       the request, and where the case arises the read value is loaded again
       before the acknowledge, so no outcome at the ports shows it.
   * - RE-2
     - The router's antenna repair inserts diodes and then legalizes the
       cells again, no spare group holds a diode, and the top's first
       detailed route left over 500 nets above the antenna ratios. A long net
       of the change in the west region would get a diode or a moved cell,
       which breaks ``base_layers`` and the goals of no cell added or moved,
       or else fail sign-off's ``antenna``.
     - high
     - The layout stage repairs antennas by layer hopping alone, with
       detailed routing set to bridge them in metal and never to insert a
       repeater. It counts the diode cells before and after the route and
       stops on any added, and stops on any antenna violation left. The
       mapping takes groups that keep the new nets short.
     - the stage's route log: 3 antenna violations mended by 3 jumpers, none
       left, no diode added; ``make te-layout-bad`` stops the stage on a
       2 mm met1 antenna on a free spare input; sign-off ``antenna``,
       ``frozen`` and the goals of 0 cells added, removed, moved and resized
       on the changed top (run ``release_1_4``). No bad input adds a diode
       alone, so the diode count has not been seen to fail.
   * - RE-3
     - The plan put the specification into the patch in ``eco/``, while
       release 1.1 had edited the interface in place. The head's documents
       would then say that bit 18 reads 0 and that every valid sample with
       the cycle start high is a trigger, while the README and the hand-off
       name release 1.4.
     - high
     - The specification and the interface are edited in place, with each
       rule marked "from release 1.4" beside that of release 1.3. The patch
       holds only the RTL, the model, the case generator and the testbench.
     - Specification (Held cycle start) and Interface (Converter interface,
       Register map, Where requests meet); ``eco/trigger_edge.patch`` touches
       ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/make_cases.py`` only;
       :doc:`release_notes` (Release 1.4). Release 1.5 applies the patch to
       the sources, and the specification and the interface then give the
       edge trigger alone, with release 1.3's level trigger in
       :doc:`release_notes`.
   * - RE-4
     - Routing the changed nets with every other net locked crosses the top's
       most congested area, where the west region and the north SRAM
       channel's west end overflowed by 193 tracks on 174 gcell edges at
       global route (run ``top_routed``), and the ECO of release 1.1 needed
       3,161 rerouted nets (run ``release_1_1``).
     - high
     - The changed nets are routed incrementally with rip-up and reroute of
       neighbouring nets allowed, since ``base_layers`` still holds.
       ``nets_rerouted`` is a goal bounded by the study's estimate, 948: the
       25 nets of the change and the 923 nets that share a 6.9 um routing
       cell with its new wire. All three modes are extracted and timed again
       at every corner.
     - sign-off ``frozen`` (``base_layers``, ``ports``, ``pins``,
       ``outline``, ``clock_tree``), ``goals`` with 94 nets rerouted, and
       ``slack`` in ``func``, ``scan_shift`` and ``scan_capture`` at the three
       corners on the changed top (run ``release_1_4``); the layout stage's
       timing in every mode and corner, which stops on any miss

Release 1.6
-----------

The plan of release 1.6, the power recovery, was reviewed against the whole
plan, the requirements, release 1.5's RTL (the SRAM wrapper, the clock
gate, the stations and the top), flow scripts, specification and run
records (``power_breakdown``, ``release_1_5``), and the SRAM's Liberty and
model. Station reads and writes, a held-back write, a prefetch cancelled by
a trigger, a reset during an access, PLL relock and the first access after
reset all behave with the SRAM gates as in release 1.5. The review found two
serious faults, RP-1 and RP-2, and three minor ones, RP-3 to RP-5. The
release's changes were built in separate runs (``partition_clock_power``,
``top_clock_power``, ``spare_gate_trial``), and run ``release_1_6`` is the
first to build and sign off all of them together.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - The plan held the top to one power goal of 66.5 mW, which did not
       test the top's own work. With every partition at its goal and the
       SRAMs gated (20.64 mW less at the workload's access rates), the top
       passed with its own cells at 9.14 mW, 0.26 mW above release 1.5's
       8.886 mW. With the partitions unchanged, the top's own cells had to
       fall by 1.51 mW, more than its spares (0.83 mW at most) and buffers
       (0.23 mW at most) can give. The plan's table also quoted release
       1.3's count of buffers removed after the tree.
     - high
     - Three goals, each derived item by item: the partition's
       ``power_mw`` at most 6.75 mW, the top's own cells (sign-off's clock,
       sequential and combinational figures together) at most 7.90 mW, and
       the top's ``power_mw`` at most 65.5 mW, the sum of its parts. They
       stand as goals in each level's sign-off configuration, and are not
       locked limits. The SRAMs' Liberty part is reported apart, as an
       estimate. The table gives release 1.5's own counts (1,074 buffers
       removed, 734 inserted).
     - sign-off ``goals`` at both levels, passed with the partition at
       6.632 mW, the top's own cells at 6.976 mW and the top at 64.06 mW
       (run ``release_1_6``), and the before-and-after table by group and
       unit of ``make power-breakdown`` on the same layouts, with the SRAMs'
       Liberty part apart as an estimate, 0.157 mW (run
       ``power_breakdown_1_6``).
   * - RP-2
     - Spare flops below a spare clock gate fail the project's spare check,
       which wants a spare flop's clock to reach a clock port, a mux or a
       gate that also clocks registers of the function. Nothing checks that
       a metal-only change opens the gate: a change like release 1.4's
       could wire ``cs_last`` to a spare flop whose region's gate stays on
       its tie-low, the flop would never be clocked, and the check of used
       spares would pass it.
     - high
     - The spare rules and the check change together. A spare flop's clock
       reaches a spare gate's GCLK, and the gate has GATE on a group's tie,
       SCE on ``scan_en``, CLK on a free clock and only spare flops below.
       With a metal-only change's list of connections, every gate with a
       used flop below must be on its tie's HI and every other gate on LO
       (:doc:`floorplan`, Spare cells, and :doc:`checks`, Spare cells).
     - ``make check-spares`` on the rebuilt levels, with 1 spare gate in the
       partition and 11 at the top; ``make check-spares-bad``, whose copy
       with a used flop below a gate left on its tie-low fails on the gate
       and whose copy with that gate on HI passes; ``make
       spare-gate-trial``, which opened ``spare_gate_east_south_core`` on a
       copy of the routed top with no cell added, moved or resized and no
       clock wire moved, timed ``func``, ``scan_shift`` and
       ``scan_capture`` at ss_100C_1v60 and ff_n40C_1v95 with no worst
       slack moved, passed the spare check and failed it with the gate put
       back on LO (run ``spare_gate_trial``). Not covered: the trial's
       changed top was not signed off, and the check does not hold a flop
       to its own region's gate nor a gate's CLK to the domain of the
       flops' chain. On the layouts of run ``release_1_6`` the check passes
       with the same gates, and ``make spare-gate-trial`` on its routed top
       opened ``spare_gate_east_south_core`` for ``spare_g25_sdfrtp_1_0``
       sampling ``u_summer.dac_data[10]``, with no miss in any mode.
   * - RP-3
     - The plan's regions of spare gates left out the north strip and the
       gaps between the south SRAMs, and the west region's ``clk_reg``
       spares cannot share a ``clk_core`` gate.
     - low
     - Regions follow the floorplan's table of spare groups, with a gate
       for each clock in a region. The top has 11 gates: the south strip in
       three parts, the east region in two and the west region's
       ``clk_reg`` spares on ``spare_gate_west_reg``. Each clock also gets
       the group nearest to one of its registers, so the register port
       keeps a ``clk_reg`` spare.
     - the spare regions' gates in :doc:`floorplan` (Top, Spare cells),
       with their flops and subtrees on the rebuilt top of run
       ``spare_gate_trial``; ``make check-spares`` lists each gate with its
       flops. No check compares the regions with the floorplan's table.
   * - RP-4
     - The SRAM gates at the top hang on gate feeds, which add to the
       trunk whose route the plan froze, and add about 0.3 ns to the latest
       sink.
     - low
     - Feeds of new clock gates are allowed. The gate's delay is budgeted
       in the insertion split, and the SRAM branches tap the trunk early.
       Each SRAM gate stands beside its macro pin, on the gate feed of the
       node nearest its SRAM, and its branch is padded behind the gate
       (:doc:`floorplan`, Top, Clock tree, and :doc:`budgets`, Clock
       insertion).
     - the clock reports of the top's tree stage and ``make
       check-clock-tree`` on the routed top: gate delay 0.256 to 0.390 ns,
       macro clock pins at 4.375 to 4.498 ns, latest sink 4.523 ns against
       5.4 ns and 0.207 ns of skew across both levels (run
       ``top_clock_power``); with the spare gates as well, the tree stage's
       latest sink at 4.722 ns and, flat, 4.897 ns at a spare flop and
       0.339 ns of skew (run ``release_1_6``). No check compares the
       trunk's route with release 1.5's. The same script builds it from the
       same floorplan.
   * - RP-5
     - Tying the SRAM gates' test enable low broke the stated rule that
       every clock gate has ``scan_en`` on its test enable, and hid that
       shifting writes the tables.
     - low
     - The test enable is on ``scan_en``. Masking the enables by
       ``test_mode`` is ruled out, because the testbench carries functional
       traffic in test mode. The specification says that the tables are
       undefined after a scan test and must be loaded through the register
       port before the next trigger (:doc:`specification`, SRAM clocks and
       Test).
     - ``make check-sram-pins``, which requires each macro clock pin on a
       gate opened by its port's select flop with ``scan_en`` on the test
       enable, and ``make check-sram-pins-bad`` (in CI), which fails it on
       a test enable tied low (run ``sram_clock_gating``);
       :doc:`specification`, SRAM clocks and Test; :doc:`interface` and
       :doc:`integration` (load the tables after a scan test). No scan
       shift was simulated with the tables loaded, so which words a shift
       overwrites is not shown.

Release 1.7
-----------

The plan of release 1.7, the 100 MHz speed grade, and its change to the
locked limits were reviewed against the whole plan, the requirements and
release 1.6's specification, interface, PLL views, budgets, constraints,
sign-off configurations, RTL, testbench and run records. The plan's setup
arithmetic holds against release 1.6's figures (at 10 ns the ADC input keeps
+0.44 ns, the DAC output +2.83 ns and the SRAM gate enables +2.97 ns), and
the register port's handshake holds at a 4:1 ratio of ``clk_core`` to
``reg_clk``. The review found five serious faults, RS-1 to RS-5, and three
minor ones, RS-6 to RS-8. The fixes are in the documents, the constraints,
the locked limits and the tests. The last column gives each fix's cover.
Every cover ran in run ``release_1_7`` and passed: sign-off's ``bench``,
``sdc`` and ``slack`` at both levels in all four modes, the
``speed_grade`` case on the RTL and both netlists, the extra bench at 4:1
with its two listed misses, and the run record's table of SRAM read paths.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RS-1
     - In the 100 MHz grade, with ``PLL_CTRL`` at 0x0401, a ``reg_rst_n``
       alone returns the divider to 3 with the enable high. The PLL drops
       its lock, the core is reset, the converter clocks are lost for the
       lock time and come back at 13.333 ns, and a host that only
       reconfigures runs tables written for 100 MHz at 75 MHz. The
       specification, the interface and the integration notes said that
       this reset alone leaves the core undisturbed, which holds only at
       the default divider.
     - high
     - The documents state the grade's outcome: the PLL relocks at 75 MHz,
       the core is reset while it is unlocked, and the start-up sequence
       must be run again (:doc:`specification`, Clocks, 100 MHz grade, and
       Resets; :doc:`interface`, PLL control and Where requests meet;
       :doc:`integration`, Resets and 100 MHz grade). A grade that survives
       ``reg_rst_n`` is left to a later change of function.
     - the ``speed_grade`` case, which asserts ``reg_rst_n`` alone at
       divider 4 in mid-traffic with an access in the first cycle after it,
       in sign-off's ``bench`` at the RTL and both netlists
   * - RS-2
     - Entering the grade by one write from 0x0301 to 0x0401 changes three
       divider bits under a running PLL, whose inputs the data sheet gives
       as static and the constraints leave untimed. The PLL can see
       intermediate dividers up to 7 while its lock is still high, and
       clock a core closed at 10 ns faster than that. That the lock falls
       at once on a divider change was an assumption of the PLL model
       alone, missing from the views' table of figures.
     - high
     - The grade is entered with the PLL stopped and the core held in
       reset: ``core_rst_n`` low, ``PLL_CTRL`` 0x0300, 0x0400 and 0x0401,
       the lock awaited in ``STATUS``, ``core_rst_n`` released. The PLL
       views list the 100 MHz operating point and the lock's fall on a
       change of enable or divider as assumed figures (:doc:`pll`, Figures
       and their sources).
     - the ``speed_grade`` case, which enters the grade by this sequence at
       the 40 ns reference; :doc:`integration`, 100 MHz grade, which gives
       the sequence and both assumptions
   * - RS-3
     - The planned 100 MHz bench run (``+period_of=core +period_ns=10.0``)
       runs a 33.3 MHz reference at divider 3. No run then carries traffic
       after a switch to divider 4 at the 25 MHz reference, and
       ``reg_rst_n`` leaves a 100 MHz core running there, the opposite of
       the chip. The bench already holds the twelve runs that sign-off
       allows, so that run could only be an extra bench, which a release
       does not judge.
     - high
     - A new case, ``speed_grade``, from a generator of its own in
       ``tests/speed_grade/``, since the case generator is locked. It is
       chained with ``+then`` onto one of the sign-off bench runs. At the
       40 ns reference it enters the grade and carries tables, triggers,
       collisions, ``DRIVE_STATUS`` reads and clears, each reset alone and
       a lock loss at divider 4. The run at the 4:1 ratio stays as an extra
       bench over the cases, of which two locked runs fail at 4:1 and are
       listed misses (``make bench-ratio-misses``).
     - the case in sign-off's ``bench`` at the RTL and both netlists; the
       extra bench at the 4:1 ratio, which counts for coverage and mutants
       but is not judged at a release
   * - RS-4
     - Every new entry of the locked limits was optional, so a level whose
       fourth mode was named otherwise, timed another clock name or was
       dropped after a missed closure matched nothing and still gave
       SIGNOFF PASS at 75 MHz. The ``scan_capture`` entries, whose mode has
       existed since release 1.3, were optional as well.
     - high
     - No ``func_fast`` or ``scan_capture`` entry of the locked limits is
       optional, and the commit that takes the new limits adds the mode at
       both levels.
     - sign-off's ``sdc`` and ``slack`` checks in ``func_fast`` and
       ``scan_capture`` at both levels
   * - RS-5
     - Whether the SRAM reads hold at 100 MHz depends on which figure for
       the macro's read time is right. Run ``top_clock_power`` gives
       +3.449 ns on the read data into its registers at 75 MHz with the
       typical view's 0.53 ns after the falling edge (0.58 ns derated),
       which leaves about +1.78 ns at 100 MHz, so a read of 2.15 ns or more
       would fail. The view is typical-only, and the macro's simulation
       model carries a placeholder 3 ns.
     - high
     - The read time is the grade's second assumption. The release's run
       record gives, for each SRAM read path, the latest read time after
       the falling edge at which the path holds at ss_100C_1v60, and the
       integration and release notes list that figure as an estimate to be
       confirmed from the memory's characterization (:doc:`integration`,
       100 MHz grade).
     - the table of SRAM read paths in the run record of release 1.7 (run
       ``release_1_7``)
   * - RS-6
     - The 10 ns bound on ``core_rst_n`` and the PLL's lock equals the
       period at 100 MHz, so a partition could leave reset two cycles after
       the west region, against the specification's one.
     - low
     - In ``func_fast`` the constraints bound ``core_rst_n`` and the lock
       at 7.5 ns (:doc:`specification`, Recovery and removal).
     - sign-off's ``slack`` in ``func_fast`` at both levels, with the
       7.5 ns bounds in its constraints
   * - RS-7
     - The partition's power goal of 6.75 mW leaves 0.118 mW over release
       1.6's 6.632 mW (run ``release_1_6``), so the cells sized for 10 ns
       are the most likely to miss it.
     - low
     - The goal stays, so timing is closed by structure before size. A miss
       after three well-founded attempts stays listed with its best figure
       and its cause.
     - sign-off's ``goals`` at both levels
   * - RS-8
     - Sign-off takes the workload power and the static IR drop in the main
       mode only, so the 100 MHz power and drop are not judged.
     - low
     - None. ``func`` stays the main mode, and the power breakdown at 10 ns
       reports the 100 MHz workload power and the IR drop at that power.
       Release 1.6's drop of 0.186% on the top's core rail against its 2%
       share (run ``release_1_6``) scales to about 0.25%.
     - the power breakdown at 10 ns, reported and not judged

Release 1.8
-----------

The plan of release 1.8, area recovery in the partition, was reviewed
against the whole plan, the requirements and release 1.7's RTL (rotator,
frame MAC, partition), partition constraints, layout check, flow settings,
specification and run records (``trial_10ns``, ``rtl_10ns``,
``release_1_7``). The review found four serious faults, RA-1 to RA-4, and
three minor ones, RA-5 to RA-7. The release's changes were built in runs
``area_breakdown``, ``flat_gap`` and ``rtl_area``, and run ``release_1_8``
is the first to build and sign off all of them together. The last column
says in which run each cover ran.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RA-1
     - The plan offered the rotator's three products for sharing over more
       cycles of the frame, with a multicycle exception between registers
       enabled once per frame. The rotator has no spare cycle. ``vector_q``
       is the frame MAC's last accumulate, final at the edge that ends slot
       18, and the rotated vector changes two edges later, so k1 and k3,
       which both hold vQ, stay in that cycle. A multicycle path from the
       vector and gain registers to the rotated vector would take
       ``scaled_i`` and ``scaled_q`` out of the counted path, and the count
       from ADC pin to DAC pin would fall to 11.
     - high
     - No multicycle exception in this release. The frame MAC forms k2 =
       vI (gQ − gI) on its multiplier in slot 18, whose product no
       accumulate used, and holds it in ``cross_q``, written with the
       vector and cleared with it on a restart. The rotator keeps two
       products. The move was taken because the area breakdown showed a
       net gain at 10 ns: with every module kept the rotator fell by
       8,033 um2 and the frame MAC grew by 4,033 um2, and the partition at
       the highest synthesis effort fell from 128,468.2 to 124,572.0 um2
       (runs ``area_breakdown`` and ``rtl_area``).
     - ``make check-registers`` counts 2 + 3 + 5 + 2 = 12 registers and 1
       from the accumulator to every partition, with ``cross_q`` among the
       rotator's inputs, and fails on a copy whose rotator takes ``cross_q``
       through one more register. Sign-off's ``bench`` passed on the
       partition's RTL (15 of 15 runs) and on the top's RTL, and its
       ``gatesim`` on the partition's netlist (24 of 24) (run
       ``rtl_area``). The locked bench on the RTL and both netlists passed
       in the whole sign-off at both levels (run ``release_1_8``).
   * - RA-2
     - A multicycle exception in the partition's constraints is not seen by
       flat timing, whose run reads the top's constraints alone, so the
       path would be timed at 10 ns there and either fail the flat target
       or be sized for one cycle. Naming the partition's inner pins in the
       top's constraints matches nothing in the top's own sign-off, where
       the partition is a macro, and fails sign-off's ``sdc`` check.
     - high
     - No multicycle exception in this release (RA-1). Both levels keep
       release 1.7's constraints.
     - ``git diff a751795 -- constraints/`` shows no change to either
       level's constraints since release 1.7, and neither file holds a
       multicycle path. Sign-off's ``sdc`` check passed at both levels in
       all four modes (run ``release_1_8``).
   * - RA-3
     - The area work spends the margin that keeps flat timing positive at
       the kit's maximum RC. In release 1.7 ``u_harm2``'s
       ``u_frame_mac.vector_q`` to ``u_rotator.scaled_i`` read +0.290 ns in
       the partition's sign-off and +0.019 ns flat on the maximum RC. The
       partition's repair aimed at 0.10 ns after the tree, so a netlist
       with less sizing that closed at its aim passed the partition's
       sign-off and read about −0.17 ns flat.
     - high
     - Run ``flat_gap`` timed that path in the partition's sign-off, flat
       on the flows' SPEF and flat on the hand-off's. The context adds
       nothing at one extraction. The whole gap is the router's
       extraction, which read 13% more capacitance from the kit's rules
       than sign-off's extractor and took every via as a short. The flat
       side was wrong, and the flat checks with ``FLAT_RC=kit`` and the
       hand-off now extract both levels as sign-off does, each via's
       resistance included. The partition's repair after the tree aims at
       0.30 ns, held by the goal ``setup_slack_func_fast_ss_100C_1v60_ns``
       of at least 0.30 in ``signoff/blff_harmonic.toml``, and each kept
       area change was judged on the flat run at the maximum RC.
     - On release 1.7's layouts the flat ``func_fast`` setup with
       sign-off's extraction reads +0.290 ns, the partition's own figure,
       and the goal passed at 0.548 ns (run ``flat_gap``, sign-off's
       ``slack``, ``placement`` and ``goals`` only). With the release's
       settings sign-off's ``slack`` reads +0.635 ns at ss, and the flat
       ``func_fast`` setup +0.458 ns on the flows' SPEF and +0.634 ns at
       the kit's maximum RC. The same RTL with the 0.10 ns margin read
       −0.063 ns flat at the maximum RC (run ``rtl_area``). In the whole
       sign-off the goal passed at +0.635 ns, and the hand-off's flat run
       read +0.634 ns at the maximum RC (run ``release_1_8``).
   * - RA-4
     - Dropping register bits that the specification's ranges fix would
       fail the partition's own bench. The low fraction bits that the top
       always sends as 0 are driven with random values by the locked
       partition bench, which caught a ``fraction[2]`` mutant with 417 and
       878 errors (run ``rtl_10ns``). A dropped register also has no
       partner in the register-name proof.
     - high
     - A value that the partition's ports can carry is never narrowed. A
       bit may be dropped only where it is constant by the unit's own
       structure and a proof with free inputs shows it, and no area is
       counted on it in advance. Release 1.8 narrows no port value (run
       ``rtl_area``).
     - Sign-off's ``bench`` with the partition testbench, and coverage of
       100.0% of the partition's lines and 99.7% of its branches (run
       ``rtl_area``). ``tests/fold/release_1_7_units.txt`` takes 7 of the
       20 register-name proofs off with their reasons (sine generator,
       demodulator, frame MAC, rotator, remodulator, the partition's own
       proof and the whole partition), and ``make equiv-release-1-7`` must
       prove the other 13. ``make compare-release-1-7``, which
       compares those units with release 1.7 in the simulator, passed and
       failed on both its bad inputs (run ``rtl_area``). In the release run
       sign-off's ``bench`` passed, coverage read 100% of the partition's
       lines and 99.71% of its branches, and both make targets passed with
       their bad inputs failing (run ``release_1_8``).
   * - RA-5
     - The bound was taken from release 1.6's synthesized area, not from
       the core and its taps.
     - low
     - The bound is 125,254 um2 of synthesized cells, 50.0% of the
       259,179 um2 core less 4,335.4 um2 of taps, a cut of 5,601 um2
       (4.3%) from release 1.7, compared unrounded. The layout check holds
       the floorplan's utilization, taps included, within 47.0% to 50.0%.
     - ``make harmonic-check`` passes at 48.751% (126,352.4 of
       259,178.6 um2), and ``make harmonic-check-bad`` fails copies of the
       floorplan at 50.01% and 46.99% and passes copies at 49.99% and
       47.01% (run ``rtl_area``). Release 1.7's floorplan fails at
       52.161%. Both run in ``make ci``.
   * - RA-6
     - The plan put a third of the partition's area in its registers, and
       gave the rotator's products other shapes than release 1.7's RTL
       has.
     - low
     - The figures come from the area breakdown by unit and kind. Registers
       and clock gates take 26.5% to 29.1% of the synthesized area in its
       six builds, and the rotator's products are one 19 x 16 and two
       18 x 17.
     - ``make area-breakdown`` with each table held to the synthesis
       report or the routed DEF, and ``make area-breakdown-bad``, which
       fails on each of its three bad inputs (run ``area_breakdown``). CI
       runs ``area-breakdown-synthesis`` and ``area-breakdown-bad``.
   * - RA-7
     - A proof that a start register holds over a multicycle path needs the
       sequencer's frame spacing as its assumption.
     - low
     - None needed, since the release adds no multicycle path (RA-1).
     - as RA-2

Release 1.9
-----------

The plan of release 1.9, a derivative with 256-word schedules
(``blff_top_256``), and the derivative's locked limits were reviewed against
the whole plan, the requirements, release 1.8's floorplan document,
interface, specification, top RTL, top flow settings and scripts, sign-off
configuration, testbench, case generator and model, and the kit's 32x256 and
32x512 views. A derivation with the floorplan script's rules reproduces
release 1.8's die (2,674.90 x 1,686.40 um, 46.0%) and gives the derivative
2,116.46 x 1,645.60 um at 45.9% with a 185 um west region. The area
arithmetic, the window rule, the 8-bit segment status, the sequencer's
prefetch at ``BP_LAST`` 255 and the met5 offsets of the grid hold. The
review found four serious faults, RD-1 to RD-4, and three minor ones, RD-5
to RD-7. The derivative was built and checked in runs ``top_256_floorplan``,
``top_256_routed`` and ``function_top_256``, and run ``release_1_9`` is the
first to build and sign off all three levels together. The last column
says in which run each cover ran.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RD-1
     - The trunk loses its south lines and its east node.
       ``flow/top/cts.tcl`` put its west column 12 um west of the SRAM row
       and its east column halfway between the partitions' east edge and
       the SRAM row's east edge: 368.42 and 2,458.67 um in release 1.8,
       clear of the partitions, but 296.66 and 1,929.67 um in the
       derivative, over the partitions, where the center channel's height
       has no rows. By its own rule the script then drops ``west_center``,
       ``south_strip_center`` and ``east`` with a note, and the south SRAMs'
       gates and stations, ``u_harm2``'s landing registers, the summer, the
       DAC registers and ``clk_out_east`` hang on a node 0.3 to 1.6 mm away
       across the partitions.
     - high
     - The columns come from the outer edges of the SRAM rows and the
       partitions together: the west column 12 um west of the outer west
       edge, the east column halfway across the spare width east of the
       partitions and at least 12 um east of them. A trunk node of a line
       with sinks that lies on no row stops the tree stage with an error,
       and the stage lists every planned node with its taps and gates in
       ``build/<level>/reports/clock_trunk_nodes.txt`` (:doc:`floorplan`,
       Top, Clock tree). Release 1.8's top comes out of the changed script
       with its routed DEF unchanged (``7040f685cac6``).
     - On the derivative the columns stand at 188.10 and 2,018.06 um,
       every node lies on rows, and the stage builds the base's lines with
       ``west_center``, ``south_strip_center`` and ``east`` (the stage's
       node report, run ``top_256_routed``). ``make top-256-trunk-bad``
       runs the stage with the columns 100 um inside the partitions and
       passes only when it stops on ``west_center`` and
       ``south_strip_center``, in CI. The clock balance stage's insertion
       and skew across both levels on the kit's extraction are within
       their limits (run ``top_256_routed``, figures in the README's
       targets). ``make check-clock-tree-256``, the flat clock check with
       the partition pins against the 3.0 ns share, passed with 4.334 ns
       insertion, 0.332 ns skew and the pins at 2.295 to 2.470 ns (run
       ``release_1_9``).
   * - RD-2
     - The base's top scripts do not give the derivative's floorplan. The
       fixed west and east regions (380 and 125 um) give 2,311.5 x
       1,645.6 um, 3.80 mm2 and 40.4%, which fails the die-area limit and
       the utilization check. At 46% the west region is about 185 um,
       narrower than the PLL with its halo (210 um), which leaves the
       register port 98 um beside the halo and 88 um of north edge for its
       83 pins, against 170 and 160 um in release 1.8. The broadcast and
       landing regions fall over the partitions and the center channel,
       where no row lies, so their registers have no legal site. The port-0
       station span of 545 um, from the 32x512's last ``dout0`` pin at
       529.72 um, makes neighbouring stations overlap by 5.22 um with the
       32x256, whose last ``dout0`` is at 333.88 um.
     - high
     - The derivative has a settings file of its own,
       ``flow/top/settings_256.tcl``, with its region widths, pin
       stretches and spans derived in :doc:`floorplan` (Derivative with
       256-word schedules). The scripts take the regions' sides from the
       outer edges of the SRAM rows and the partitions together, the
       station span from the SRAM abstract's last ``dout0`` pin (345 um on
       the 32x256), and the regions beside the partitions as shares of the
       west and east regions. The SRAM rows stand at a share of 0.8 of the
       spare span west of them, so that the register port keeps
       186.78 um beside the halo. A placement region that holds cells and
       lies on no row stops the placement stage with an error. Release
       1.8's top comes out of the changed scripts with its routed DEF
       unchanged.
     - ``make check-utilization-256`` reads 45.4599% on the derivative's
       floorplan (run ``top_256_floorplan``), and ``make
       check-utilization-256-bad`` fails copies at 46.001% and 44.999% and
       passes copies at 45.999% and 45.001% (commit ``a0ba159``). ``make top-256-check`` passed
       59 items on the placed derivative, and its detailed route had no
       violation (run ``top_256_routed``). ``make top-256-region-bad``
       passes only when the placement stage stops on a broadcast region in
       the spare width that the derivative lacks. All of these and ``make
       early-top-256`` are in CI. Release 1.8's routed DEF
       ``7040f685cac6`` and the partition's ``00ce20133fba`` came out of
       the changed scripts unchanged (commit ``5ea272d``), and again from the
       clean clone (run ``release_1_9``).
   * - RD-3
     - A ``BP_LAST`` write above 255 had two outcomes. Deriving the field
       from the 8-bit depth puts it in bits 23:16, where a ``SCHEDULE``
       write of 0x0100_0010 stores 0, raised to 1, and 0x012C_0010 stores
       44, while the plan's own case expected 255. The model computes
       ``min(511, max(1, (v >> 16) & 0x1FF))``, so generalizing its bound
       gives saturation and generalizing its mask gives truncation, and
       the RTL, the model and the interface could each follow the plan and
       disagree.
     - high
     - The field keeps bits 24:16 at both levels. The derivative stores it
       clamped to 1 to 255, so a write of 0 stores 1 and a write of 256 to
       511 stores 255, bit 24 reads 0 and the reset value is 255
       (:doc:`specification`, Schedule depth, and :doc:`interface`,
       Schedule depth). The model takes the depth as a parameter with the
       same clamp.
     - The derivative's case ``bp_last`` writes 0, 1, 2, 127, 128, 254,
       255, 256, 257, 300, 383, 384 and 511 and reads back 1, 1, 2, 127,
       128, 254, 255, 255, 255, 255, 255, 255 and 255, and its ramp from a
       written 0 runs one segment. ``ramp_end`` writes 256, runs to
       breakpoint 255 and holds it until the next trigger. Sign-off's
       ``bench`` of ``blff_top_256`` passed 17 of 17 on the RTL (run
       ``function_top_256``), and its ``gatesim`` passed 24 of 24 on the
       netlists (run ``release_1_9``).
       ``make equiv-release-1-8-bad``, in CI, fails release 1.8's register
       port with the 256-word reset value at ``bp_last`` alone (commit
       ``cf6c696``).
   * - RD-4
     - The derivative's locked aspect (1.2 to 1.4) changed the outline
       target without saying so, while the plan said that the
       specification's targets stay. With the derivative's rows
       (1,645.6 um), 1.5:1 means a 2,468 um die at 36.8% and 1.6:1 a
       2,633 um die at 33.7%, so 46% and 1.6:1 cannot both hold, and 1.6:1
       at 46% (2,359 x 1,474 um) is shorter than the rows.
     - high
     - The derivative's outline is a target of its own, derived in the
       specification from its rows and the 46% target, about 2,116 x
       1,646 um and 1.29:1, with the locked die area of at most
       3,530,000 um2 and aspect of 1.2 to 1.4 (:doc:`specification`,
       Outline). The README's targets table gives it beside the base's
       1.6:1.
     - The derivative's die is 2,116.46 x 1,645.60 um, 1.286:1 and
       3,482,847 um2 (run ``top_256_floorplan``), and ``make
       top-256-check`` holds the placed outline to 1.2:1 to 1.4:1 (run
       ``top_256_routed``). Sign-off's ``goals`` of ``blff_top_256``
       (``die_aspect``, ``die_area_um2``) passed (run ``release_1_9``).
   * - RD-5
     - The 32x256's pins are not on the 32x512's sides. ``clk0`` and
       ``addr1[4]`` to ``addr1[7]`` are on met4 at the port-0 edge, so 20
       port-1 address nets reach the edge strips, where the 32x512 sends
       10.
     - low
     - The floorplan gives both macros' pins. The station span covers
       ``clk0`` (29.24 um), where the tree stage stands each SRAM clock
       gate beside its pin, and the port-1 address pins at 413 to 416 um lie
       in the strips' soft-blocked parts (:doc:`floorplan`, Derivative
       with 256-word schedules).
     - The derivative's detailed route ends with no violation and no
       antenna (run ``top_256_routed``). ``make check-sram-pins-256`` passed, and sign-off's ``drc``, ``lvs``
       and ``antenna`` of ``blff_top_256`` passed (run ``release_1_9``).
       That antenna check read the kit's SRAM LEF, which states no gate
       area, so it did not measure the address nets; with 0.06 um2 on each
       SRAM input it passes from release 1.11 (run ``antenna_gate_area``).
   * - RD-6
     - The base's extra bench at 4:1 leaves ``registers`` out and runs
       ``drive_status`` alone because both fail at that ratio, so the
       derivative's copies of them fail the same way.
     - low
     - The same two runs are listed misses of the derivative. Its extra
       bench leaves ``registers`` out and runs ``bp_last`` after
       ``saturation`` (:doc:`verification`, Derivative with 256-word
       schedules).
     - ``make bench-ratio-misses-256``, in CI, passes only while both runs
       fail with their listed messages on the derivative's RTL and cases,
       and was seen failing on a list with ``drive_status`` alone as the
       second miss (sources of commit ``ad4c731``).
   * - RD-7
     - CI took 1,168 s against its 20-minute aim before a second top was
       added (run ``release_1_8``).
     - low
     - The README gives CI's time from a clean clone with the share of
       each step that the derivative adds, and says by how much and by
       which step CI passes 20 minutes if it does.
     - the README's CI paragraph, with the times of run ``release_1_9``
