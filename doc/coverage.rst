Coverage, four-state and netlist checks
=======================================

Three sign-off checks run on top of the top-level testbench (:doc:`testbench`).
The line coverage check builds the testbench in Verilator with line coverage,
runs the cases of the CI set or of the full set, merges the counts and reports
them per unit, per module and per uncovered block of ``rtl/``. The four-state
check runs a short case in Icarus on the design as Yosys elaborates it and
fails on any unknown value at the ports or on the named control signals once
every domain has left reset. The netlist check synthesizes the whole design
with ``flow/synth.tcl``, writes the result as a Verilog netlist and runs one
short case on it with the frame comparison of the top-level testbench.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/coverage/run_coverage.py``
     - Coverage build, runs, merge, annotation and report
   * - ``tb/coverage/tb_coverage.sv``
     - Top that holds ``tb_top`` and the register sweep
   * - ``tb/fourstate/run_fourstate.py``
     - Elaboration, Icarus build and the four-state run
   * - ``tb/fourstate/unknown_monitor.sv``
     - Second root module that samples the ports and control signals
   * - ``tb/netlist/run_netlist.py``
     - Synthesis, netlist, block RAM model check, Icarus build and smoke run
   * - ``tb/netlist/tb_netlist.sv``
     - Netlist testbench: clocks, lane driver and the ``frame_checker`` of
       ``tb/top``
   * - ``tb/netlist/DP16KD.v``, ``tb/netlist/tbuf_cell.v``
     - Models of the block RAM with its ``INITVAL`` contents and of the Yosys
       tristate cell
   * - ``tb/netlist/ram_under_test.sv``, ``tb/netlist/tb_ram_model.sv``
     - Inferred memory and its testbench, which check the block RAM model
       against Yosys' own mapping

Every product goes into ``build/coverage``, ``build/fourstate`` and
``build/netlist`` unless you set ``COVERAGE_BUILD``, ``FOURSTATE_BUILD`` or
``NETLIST_BUILD``. The top-level
runner is imported, and its own products follow ``TB_TOP_BUILD``, which the
scripts set to a folder of their own.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Runs
     - Time
   * - ``make coverage``
     - The runs of ``run_tb.py --ci`` without its self-test, the fallback
       image runs and the register sweep (``run_coverage.py --set ci
       --directed``)
     - 4 min
   * - ``make coverage-full``
     - The runs of the full top-level run and the register sweep
       (``--set full --directed``)
     - 13 min with 3 jobs
   * - ``run_coverage.py --set full``
     - The full runs alone
     - 12 min with 3 jobs
   * - ``run_coverage.py --data FILE ...``
     - Merge and report of existing data files only
     - 10 s
   * - ``make fourstate``
     - First 9 events of ``random_full_rate`` in Icarus
     - 2 min to 6 min
   * - ``make netlist-smoke``
     - Synthesis and the first 9 events of ``random_full_rate`` on the netlist
     - see below


Line coverage
-------------

Verilator is given ``--coverage-line``, and every run writes its own data file
through ``+verilator+coverage+file+``. ``verilator_coverage --write`` merges
them and ``--annotate`` writes annotated sources with ``--annotate-min 1``
next to the merged file. The script then reads the merged file itself.

A source line of ``rtl/`` counts once. It is coverable when a ``line`` or
``branch`` point of Verilator names it, in its ``S`` list or, without one, in
its ``l`` field. It is covered when at least one of those points was hit in
any instance. Parameter variants of a module (``builder_sync__W17``) are
reported under the module name. Files that no run elaborates have no points
and are listed apart, outside the figure. Uncovered lines of one file form one
block when at most three lines without a point lie between them.

The check fails when the total or any of the ten units (``builder``,
``capture``, ``control``, ``engine``, ``ethernet``, ``fallback``, ``flash``,
``lane``, ``spy`` and ``top``) is below 90 %, when one of those units has no
coverage point, when the fallback image on its own runs is below 90 % (see
`Fallback image`_), when a run fails or writes no data, and when the merged
file does not parse or holds no point of ``rtl/``. No line is excluded. With the
data of commit ``03022cc`` the check failed as it should, with ``rtl/capture``,
``rtl/ethernet`` and ``rtl/lane`` listed below 90 %, and it also failed on the
same data with every ``rtl/ethernet`` point removed.

Register sweep
~~~~~~~~~~~~~~

The register sweep is a directed run of ``tb/coverage``. ``tb_coverage``
instantiates ``tb_top`` unchanged and, with ``+register_script``, makes its
accesses through the bus hook of ``tb_hooks`` while ``long_run`` runs. It reads
every register, writes each setting back with the value it read, reads the
per-lane registers of all 32 lanes, and checks the refusals and unknown
addresses below. A ``LANE_OFFSET`` is written back only when it holds a
stored offset (0 to 53). No lane of ``long_run`` holds one, so the sweep made
150 accesses in run 025. The accesses leave the traffic alone, so the run still
compares every event exactly.

.. list-table:: Checked answers of the sweep
   :header-rows: 1

   * - Access
     - Expected status and data
   * - Read of ``GEO_ADDRESS``
     - 0, data 0
   * - Write of 54 to ``LANE_OFFSET`` 5
     - 6, reason 2
   * - Read or write of 0x0008, write of 0x0000 and 0x0082, read of 0xB000,
       write of 0xF123
     - 5
   * - Reads of 0x8000, 0x9000 and 0xA000
     - Any status, but an answer
   * - ``CARD_COMMAND`` clear-changed and snapshot
     - 0
   * - ``CARD_COMMAND`` measure, and ``IO_LATENCY`` written with its own
       value, while the output runs
     - 6, reason 1
   * - ``BANK_SWAP`` and ``BANK_VERIFY`` with the idle bank empty
     - 6, reason 6 for the swap
   * - ``BANK_RESTART``, one word to 0x1000, ``BANK_VERIFY`` with the CRC plus 1
       and then with ``BANK_CRC``
     - 0, 0, 6, 0

The sweep fails unless it ends with ``REGISTER_SCRIPT ... errors=0
finished=1``. It was seen to fail on a copy that expected reason 3 for the
out-of-range offset. The figures at ``b3623aa`` below were taken before the
``IO_LATENCY`` row was added, when the control unit still accepted that
write.

Fallback image
~~~~~~~~~~~~~~

Both sets also build ``tb_fallback`` with ``--coverage-line`` and run the
four fallback runs of :doc:`testbench` ("Fallback image"), whose data files
are named after the runs (``fallback_*.dat``). Their counts join the merged
file, so the lines of ``rtl/fallback`` form the unit ``fallback``. That unit
holds only the top level of the image (10 lines), and the other modules of
the image are shared with ``trigger_top``, whose runs reach them with other
inputs. The script therefore also merges the ``fallback_*.dat`` files alone
into ``fallback_image/`` and reports every line that the image elaborates,
per unit and in total. That total must reach 90 % as well. Without a
``fallback_*.dat`` file the check fails.

.. list-table:: Fallback image on its own runs, working tree of ``20eca2d``
   :header-rows: 1

   * - Unit
     - Lines
     - Covered
   * - ``rtl/control``
     - 397
     - 91.9 %
   * - ``rtl/ethernet``
     - 905
     - 94.6 %
   * - ``rtl/fallback``
     - 10
     - 100.0 %
   * - ``rtl/flash``
     - 287
     - 92.3 %
   * - ``rtl/top``
     - 15
     - 100.0 %
   * - Total
     - 1,614
     - 1,511 lines, 93.6 %, pass

These figures come from ``run_coverage.py --data`` on the four data files of
the fallback runs alone. In ``card_control`` the uncovered lines are the
bank states that need the processing domain (pending, draining and the busy
refusals), the window time-out, the lane commands, the clock flags and the
score error count, most of which the tied-off inputs never change. In the
Ethernet unit they are the receive clock stop, the slow link, cut frames and
the PHY start-up writes, which come 100 ms after the PHY reset. In the flash
unit they are the length refusals, ``READ_STATUS``, ``ERASE_BLOCK`` and some
register reads, which the runs of ``tb_top`` and ``tb/flash`` reach. The check was seen to fail
with ``--threshold 95`` on the same data, and on a data file without the
points of ``fallback_top``, which also listed ``rtl/fallback`` without
coverage points.

With ``make coverage-full`` on the same working tree the check passes:
4,583 of 4,727 lines (97.0 %), every unit 94.1 % or more, ``rtl/fallback``
10 of 10 lines, and the fallback image on its own runs 1,511 of 1,614 lines
(93.6 %). The same data less the four ``fallback_*.dat`` files gives 4,571 of
4,717 lines (96.9 %) and fails, because ``rtl/fallback`` then has no coverage
point.

The fallback runs reach the shared modules as well, so they raise the merged
figures of those units. In the CI set (``make coverage``), which has no
``ethernet_frames`` run of ``tb_top``, ``rtl/ethernet`` reads 96.2 % with them
and 81.1 % without. That set still fails on ``rtl/capture`` (89.7 %) and
``rtl/lane`` (89.4 %), which the fallback image does not contain.

Results
~~~~~~~

The figures below were measured on a clean export of commit ``b3623aa`` with
``python3 tb/coverage/run_coverage.py --set full --directed --jobs 3``. Every
one of the 115 runs of the full set and the register sweep passed. The
figure of the top-level testbench alone comes from ``--data`` with the same
data files less ``register_sweep.dat``.

.. list-table:: Lines covered at ``b3623aa``
   :header-rows: 1

   * - Unit
     - Lines
     - Full set
     - Full set and sweep
   * - ``rtl/builder``
     - 508
     - 99.8 %
     - 99.8 %
   * - ``rtl/control``
     - 251
     - 69.7 %
     - 94.0 %
   * - ``rtl/engine``
     - 209
     - 100.0 %
     - 100.0 %
   * - ``rtl/ethernet``
     - 768
     - 81.4 %
     - 81.4 %
   * - ``rtl/lane``
     - 508
     - 86.4 %
     - 86.6 %
   * - ``rtl/top``
     - 254
     - 96.1 %
     - 96.1 %
   * - Total
     - 2498
     - 2199 lines, 88.0 %, fail
     - 2261 lines, 90.5 %, pass

.. list-table:: Modules below 100 % with the sweep
   :header-rows: 1

   * - Module
     - Lines
     - Covered
   * - ``jet_ranking``
     - 138
     - 99.3 %
   * - ``card_control``
     - 238
     - 93.7 %
   * - ``eth_handler``
     - 528
     - 81.6 %
   * - ``eth_mdio``
     - 45
     - 42.2 %
   * - ``eth_rx``
     - 76
     - 73.7 %
   * - ``lane_delay_control``
     - 108
     - 38.9 %
   * - ``lane_event_timer``
     - 141
     - 98.6 %
   * - ``hyperram_io``
     - 22
     - 95.5 %
   * - ``reset_sequencer``
     - 85
     - 89.4 %

At ``b3623aa`` the files ``rtl/capture/*.sv``, ``rtl/top/card_clocks.sv``,
``rtl/engine/engine_multiplier.sv`` and the packages have no coverage points.
The capture unit is not yet instantiated in ``trigger_top``, and the other two
hold only instances and continuous assignments that Verilator does not count.
The figure will change when the capture unit is connected.

Without the sweep the top-level testbench also leaves 62 more lines
uncovered: reads and writes of settings, refusals and unknown addresses in
``card_control`` (between lines 193 and 455), the window answer of
``window_select`` (54 to 56) and the offset-clear command of ``lane_receiver``
(250). Its hooks and host scripts touch only the registers that their checks
need.

The CI set (``make coverage``, 18 runs) gives nearly the same figures at
``b3623aa``: 2198 lines (88.0 %) alone and 2260 lines (90.5 %) with the sweep.
The full set adds line 130 of ``lane_event_timer.sv``.

Figures at ``1e7b614``
~~~~~~~~~~~~~~~~~~~~~~

At ``1e7b614`` the spy, capture and flash units are instantiated, so their
lines enter the figure, and the total drops below the target.

.. list-table:: Lines covered at ``1e7b614``, full set and sweep
   :header-rows: 1

   * - Unit
     - Lines
     - Covered
   * - ``rtl/builder``
     - 508
     - 99.8 %
   * - ``rtl/capture``
     - 431
     - 58.2 %
   * - ``rtl/control``
     - 291
     - 90.4 %
   * - ``rtl/engine``
     - 209
     - 100.0 %
   * - ``rtl/ethernet``
     - 795
     - 81.9 %
   * - ``rtl/flash``
     - 252
     - 53.2 %
   * - ``rtl/lane``
     - 630
     - 87.5 %
   * - ``rtl/spy``
     - 425
     - 51.3 %
   * - ``rtl/top``
     - 255
     - 96.5 %
   * - Total
     - 3796
     - 3030 lines, 79.8 %, fail (76.6 % without the sweep)

No top-level run arms the capture, reads a record out, freezes or plays back
the spy memories, or erases and programs the flash, so most of those units is
not reached. The cases that reach them are host scripts that drive each unit
through its register window with the host modules of ``tools/card``, with the
HyperRAM and flash models of ``sim/`` on the board pins. At this commit 8 runs
of the full set fail in the top-level testbench itself (``bank_load`` and its
variants end before the host script, and ``ethernet_reset`` and its variants
read a session word of 0x00019c40 where 0 is expected), so this figure is not
a release figure. The sweep expects ``IO_LATENCY`` writes to be refused while
the output runs, as the control unit does from ``1e7b614`` on.

Figures at ``474a11f``
~~~~~~~~~~~~~~~~~~~~~~

At ``474a11f`` the top-level testbench drives the spy, capture and flash units
through the RGMII host with the HyperRAM and flash models on the pins, and
all 148 runs of the full set pass. With the register sweep the figure reaches
the target.

.. list-table:: Lines covered at ``474a11f``, full set and sweep
   :header-rows: 1

   * - Unit
     - Lines
     - Covered
   * - ``rtl/builder``
     - 508
     - 99.8 %
   * - ``rtl/capture``
     - 431
     - 89.1 %
   * - ``rtl/control``
     - 291
     - 90.4 %
   * - ``rtl/engine``
     - 209
     - 100.0 %
   * - ``rtl/ethernet``
     - 795
     - 81.9 %
   * - ``rtl/flash``
     - 252
     - 93.7 %
   * - ``rtl/lane``
     - 630
     - 87.5 %
   * - ``rtl/spy``
     - 425
     - 87.8 %
   * - ``rtl/top``
     - 257
     - 96.5 %
   * - Total
     - 3798
     - 3422 lines, 90.1 %, pass

The largest uncovered blocks left at this commit are the delay scan of
``lane_delay_control`` (69 lines), MDIO access in ``eth_mdio`` (26 lines),
ARP, ICMP and malformed frames in ``eth_handler``, damaged frames in
``eth_rx``, the soft resets of ``reset_sequencer``, and the spy's play and
capture commands that the host scripts do not send. The list of blocks below
was made at ``b3623aa``, and the report of ``make coverage-full`` lists the
present ones.

Uncovered blocks
~~~~~~~~~~~~~~~~

Each block below is uncovered at ``b3623aa`` with the full set and the sweep.
The line numbers are those of that commit.

.. list-table::
   :header-rows: 1

   * - Blocks
     - Reason
     - Case that reaches them
   * - ``jet_ranking.sv`` 140, ``card_control.sv`` 485
     - Not reached, because an engine never misses its score deadline under
       the fixed schedule, so no event is dropped and no score error is
       counted
     - A hook that holds ``score_valid`` of one engine low for one event, with
       the event's frames checked in a ``no_result`` window and
       ``SCORE_ERRORS`` read afterwards
   * - ``card_control.sv`` 351 to 354, 394 to 396, 419 to 422
     - Not reached, because no access reaches the idle bank while it is
       pending or draining
     - In ``bank_swap``, a weight write, a verify and a restart right after
       ``BANK_SWAP``, each refused with reason 5
   * - ``card_control.sv`` 383 to 384, ``lane_event_timer.sv`` 245 to 246
     - Not reached, because no run stops the output and then measures
     - ``OUTPUT_STOP`` 1, the measure command, ``LANE_STATUS`` polled until the
       measure ends, ``OUTPUT_STOP`` 0, inside a ``recovery`` window
   * - ``card_control.sv`` 455
     - Unreachable, because ``write_known`` admits only the addresses that the
       case statement lists
     - None
   * - ``eth_handler.sv`` 497, 506, 528, 534, 567 to 568, 578 to 617, 623 to
       639, 667 to 669, 859 to 868, 882, 927, 929
     - Not reached, because the host sends only well-formed UDP requests to
       the card's own addresses
     - Host script with an ARP request for the card's IP, an ICMP echo
       request, a frame to another MAC, a frame to another IP, an IPv6 frame
       and a UDP request shorter than its header
   * - ``eth_handler.sv`` 731 to 732, 762 to 793, ``eth_mdio.sv`` 70 to 101
     - Not reached, because no request addresses the unit's local words, so no
       MDIO frame is sent
     - Host script with an MDIO write and an MDIO read, which returns 0xFFFF
       from the pull-up of the testbench
   * - ``eth_handler.sv`` 751 to 754
     - Unreachable in this image, because every address on the register bus is
       answered within a few cycles, and the watchdog waits 65,536 cycles
     - A window unit that never answers
   * - ``eth_mdio.sv`` 51 to 52
     - Not reached, because the PHY reset is held for 1,250,000 ``clk_eth``
       cycles (10 ms) and the longest run lasts 0.53 ms
     - One run longer than 10 ms, which at the speed of ``bank_load`` takes
       about 6 min in Verilator
   * - ``eth_rx.sv`` 100, 105 to 107, 110 to 112, 122 to 127, 139 to 142, 150
       to 152
     - Not reached, because the host sends no damaged frame
     - Host script with a frame with a bad FCS, one with ``RX_ER`` set, a bad
       start delimiter, a runt, an oversized frame and a frame while the
       buffer is full
   * - ``lane_delay_control.sv`` 51 to 56, 83, 87 to 88, 120 to 128, 132 to
       191
     - Not reached, because no run starts a delay scan
     - ``CARD_COMMAND`` scan with the output stopped, ``LANE_STATUS`` polled
       until the scan ends, then the lanes relock inside a ``recovery``
       window
   * - ``hyperram_io.sv`` 65
     - Not reached, because ``trigger_top`` never drives the data bus while
       the capture unit is not connected
     - Any capture run once the unit is connected
   * - ``reset_sequencer.sv`` 122 to 129
     - Not reached, because the reset runs use the request hook, never the
       soft reset of ``CARD_COMMAND``
     - ``CARD_COMMAND`` 1 and then 2 inside relaxed windows, as the
       ``lane_reset`` and ``proc_reset`` runs place them
   * - ``reset_sequencer.sv`` 150 to 152
     - Not reached, because no run loses a PLL lock while clk40 runs
     - ``lane_locked`` forced to 0 for 300 ns (hook of :doc:`top`), which must
       set the lock-lost flag of ``CARD_FLAGS``


Runs for the rarely used paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four directed runs of ``tb/top/run_tb.py`` (``tb/top/corner_scripts.py``)
drive the paths that the other runs leave alone through the card's pins.
They belong to the full set, run at one processing clock phase and add about
30 s to ``make tb-top-full`` with 3 jobs. Every expected reply, frame and
counter change below comes from :doc:`ethernet`, :doc:`interface` and the
register tables.

.. list-table::
   :header-rows: 1

   * - Run
     - What is sent
     - What is checked
   * - ``ethernet_frames``
     - A bad FCS, a runt, a 2,100-byte frame, a bad preamble byte, RX_ER in
       byte 30, frames for another MAC, IP or ARP target, broadcast IPv4,
       IPv6, IPv4 options, a fragment, TCP, another UDP port, a wrong magic,
       an ARP reply, an ICMP timestamp, wrong IP, UDP and ICMP checksums and
       lengths, an ARP request, a ping, a malformed, a repeated, an
       out-of-order and a foreign request, the unit's own registers, an MDIO
       write with four pings queued behind it, and an MDIO read
     - The ARP and echo replies byte for byte, every control reply, the
       change of all 15 counters between two reads, ``ETH_PHY`` 1,
       ``ETH_MDIO`` 0 and then 0xFFFF from the pull-up, and each MDIO access
       answered no earlier than 32.8 us after it was sent
   * - ``lane_scan``
     - After the last compared event of ``bank_load``, ``OUTPUT_STOP`` 1, the
       scan command, 320 us of scan (two taps), the lane reset command,
       ``OUTPUT_STOP`` 0
     - ``LANE_STATUS`` shows the scan running and pending, the lane domain
       answers within 10 us of the reset, and the scan is dropped
   * - ``capture_window``
     - ``CAPTURE_OVERRUNS``, ``READOUT_RECORD``, three unknown accesses, clear,
       then a fetch with an arm, a data read and a second fetch queued behind
       it
     - The three queued requests refused (status 6) inside the fetch,
       ``CAPTURE_REFUSAL`` 9, the fetched record number
   * - ``spy_window``
     - ``CAPTURE_COUNTS``, four unknown accesses, a data write and a play
       command while recording, freeze, two half-words written, read back,
       record
     - Status 5 and 6 as given, the half-words read back, recording again

Each check was seen to fail on the passing host logs with a wrong
expectation: one counter change, one byte of the ARP reply, an MDIO frame of
40 us and a scan bit left set after the reset. The refusal reason of a
refused request is not in the reply over RGMII, so the spy runs check the
status only, and the capture run reads ``CAPTURE_REFUSAL``.

Figures at ``5a374eb``
~~~~~~~~~~~~~~~~~~~~~~

These figures come from one ``make coverage-full`` inside ``make full`` on a
clean clone of 5a374eb (run 031). Every run of the full set and the register
sweep passed, and the check passed in total and in every unit, with
``rtl/fallback`` as a unit of its own and the fallback image on its own runs
at 1,792 of 1,884 lines (95.1 %)::

   uncovered blocks: 41
   COVERAGE total 4911 of 5039 lines, 97.5 % against 90 % in total and in every unit: PASS
   fallback image total 1792 of 1884 lines, 95.1 % against 90 %: PASS

.. list-table:: Lines covered at ``5a374eb``, full set and sweep
   :header-rows: 1

   * - Unit
     - Lines
     - Hit
     - Covered
   * - ``rtl/builder``
     - 662
     - 661
     - 99.8 %
   * - ``rtl/capture``
     - 515
     - 485
     - 94.2 %
   * - ``rtl/control``
     - 409
     - 405
     - 99.0 %
   * - ``rtl/engine``
     - 221
     - 221
     - 100.0 %
   * - ``rtl/ethernet``
     - 1104
     - 1086
     - 98.4 %
   * - ``rtl/fallback``
     - 10
     - 10
     - 100.0 %
   * - ``rtl/flash``
     - 346
     - 328
     - 94.8 %
   * - ``rtl/lane``
     - 867
     - 833
     - 96.1 %
   * - ``rtl/spy``
     - 609
     - 589
     - 96.7 %
   * - ``rtl/top``
     - 296
     - 293
     - 99.0 %
   * - Total
     - 5039
     - 4911
     - 97.5 %, pass

The report lists these uncovered blocks, with their lines at 5a374eb. The
retiming of the Ethernet, control and flash units moved the blocks of the
earlier lists, and the reasons given below for the same code hold. In the
flash unit the transfer set-up of ``begin_transfer`` keeps its arms for the
read identifier, the status read and the plain read, but only an erase or a
program reaches it since the read and check commands are set up from their
decoded flags when they start, so those arms are not reached (lines 568 to
576 and 587)::

    rtl/builder/jet_ranking.sv:164 (1 lines, jet_ranking) pending[head].valid <= 1'b0;
    rtl/capture/capture_unit.sv:296-297 (2 lines, capture_unit) full <= 1'b1;
    rtl/capture/capture_unit.sv:317-318 (2 lines, capture_unit) default:
    rtl/capture/capture_unit.sv:325 (1 lines, capture_unit) overruns <= overruns + 16'd1;
    rtl/capture/capture_unit.sv:339-342 (4 lines, capture_unit) if (full) begin
    rtl/capture/capture_unit.sv:358-361 (4 lines, capture_unit) end else if (busy) begin
    rtl/capture/capture_window.sv:72-77 (6 lines, capture_window) end else if (proc_in_reset) begin
    rtl/capture/hyperram_controller.sv:140-141 (2 lines, hyperram_controller) halfword_valid = receiving;
    rtl/capture/hyperram_controller.sv:290-292 (3 lines, hyperram_controller) end else begin
    rtl/capture/hyperram_controller.sv:311-314 (4 lines, hyperram_controller) if (best_length == '0) begin
    rtl/capture/hyperram_controller.sv:340-341 (2 lines, hyperram_controller) default:
    rtl/control/card_control.sv:849-851 (3 lines, card_control) window_request <= 1'b0;
    rtl/control/card_control.sv:1049 (1 lines, card_control) score_errors <= score_errors + 1'b1;
    rtl/ethernet/eth_handler.sv:918-920 (3 lines, eth_handler) if (drain_count != '0) begin
    rtl/ethernet/eth_handler.sv:1088-1092 (5 lines, eth_handler) reg_request   <= 1'b0;
    rtl/ethernet/eth_mdio.sv:74 (1 lines, eth_mdio) setup_ready <= 1'b1;
    rtl/ethernet/eth_mdio.sv:83-84 (2 lines, eth_mdio) 2'd1:    {setup_register, setup_data} = {5'd9, 16'h0200};
    rtl/ethernet/eth_mdio.sv:135-138 (4 lines, eth_mdio) end else if (setup_wanted) begin
    rtl/ethernet/eth_mdio.sv:170-171 (2 lines, eth_mdio) if (setup_frame)
    rtl/ethernet/eth_rx.sv:175 (1 lines, eth_rx) state <= DISCARD;
    rtl/flash/flash_unit.sv:222 (1 lines, flash_unit) if (is_buffer && held_at_accept) result.reason = REFUSAL_BUS
    rtl/flash/flash_unit.sv:225-226 (2 lines, flash_unit) else if (is_address)             result.read_address = 1'b1;
    rtl/flash/flash_unit.sv:230 (1 lines, flash_unit) else                             result.status = STATUS_UNKN
    rtl/flash/flash_unit.sv:247 (1 lines, flash_unit) result.status = STATUS_UNKNOWN;
    rtl/flash/flash_unit.sv:363 (1 lines, flash_unit) default: reload_state <= RELOAD_IDLE;
    rtl/flash/flash_unit.sv:568-576 (8 lines, flash_unit) COMMAND_READ_ID: begin
    rtl/flash/flash_unit.sv:587 (1 lines, flash_unit) default:         opcode <= SPI_READ;
    rtl/flash/flash_unit.sv:701-703 (3 lines, flash_unit) default: begin
    rtl/lane/lane_delay_control.sv:212-222 (10 lines, lane_delay_control) end else begin
    rtl/lane/lane_delay_control.sv:262-272 (10 lines, lane_delay_control) if (final_pass) begin
    rtl/lane/lane_delay_control.sv:286-300 (12 lines, lane_delay_control) PLACE_LOAD: begin
    rtl/lane/lane_event_timer.sv:343 (1 lines, lane_event_timer) else state <= WAIT;
    rtl/lane/lane_receiver.sv:192 (1 lines, lane_receiver) else if (cut_now) cut <= 1'b1;
    rtl/spy/spy_capture.sv:131-133 (3 lines, spy_capture) function automatic split_t [63:0] split_table();
    rtl/spy/spy_capture.sv:262-264 (3 lines, spy_capture) end else begin
    rtl/spy/spy_capture.sv:273 (1 lines, spy_capture) default: half_address <= frame_group == 9'(GROUPS - 1) ? '0
    rtl/spy/spy_capture.sv:295-297 (3 lines, spy_capture) default: begin
    rtl/spy/spy_unit.sv:723-726 (4 lines, spy_unit) 3'(REG_REFUSAL - 12'h400):
    rtl/spy/spy_unit.sv:817-818 (2 lines, spy_unit) if (rst_lane_host)
    rtl/spy/spy_window.sv:66-69 (4 lines, spy_window) window_done      <= 1'b1;
    rtl/top/reset_sequencer.sv:179-181 (3 lines, reset_sequencer) else if (lock_wait == 7'd1) begin

Figures at ``e3643af``
~~~~~~~~~~~~~~~~~~~~~~

These figures come from one ``make coverage-full`` inside ``make full`` on a
clean clone of e3643af (run 030). Every run of the full set and the register
sweep passed, and the check passed in total and in every unit, with
``rtl/fallback`` as a unit of its own and the fallback image on its own runs
at 1,514 of 1,617 lines (93.6 %)::

   uncovered blocks: 44
   COVERAGE total 4628 of 4766 lines, 97.1 % against 90 % in total and in every unit: PASS
   fallback image total 1514 of 1617 lines, 93.6 % against 90 %: PASS

.. list-table:: Lines covered at ``e3643af``, full set and sweep
   :header-rows: 1

   * - Unit
     - Lines
     - Hit
     - Covered
   * - ``rtl/builder``
     - 662
     - 661
     - 99.8 %
   * - ``rtl/capture``
     - 515
     - 485
     - 94.2 %
   * - ``rtl/control``
     - 397
     - 381
     - 96.0 %
   * - ``rtl/engine``
     - 221
     - 221
     - 100.0 %
   * - ``rtl/ethernet``
     - 908
     - 891
     - 98.1 %
   * - ``rtl/fallback``
     - 10
     - 10
     - 100.0 %
   * - ``rtl/flash``
     - 287
     - 270
     - 94.1 %
   * - ``rtl/lane``
     - 867
     - 833
     - 96.1 %
   * - ``rtl/spy``
     - 609
     - 589
     - 96.7 %
   * - ``rtl/top``
     - 290
     - 287
     - 99.0 %
   * - Total
     - 4766
     - 4628
     - 97.1 %, pass

The report lists these uncovered blocks, with their lines at e3643af. The
reasons given for the blocks at ``d7cd36a`` below hold for the same code,
which the edits since have moved. Line 343 of ``lane_event_timer.sv`` drops
a take whose mode leaves measurement in the word of ``TAKE`` itself, which
needs an ``OFFSETS_VALID`` or stored-offset write to arrive in that one
word, and no run makes one. Every other line of the setting watch is
covered::

    rtl/builder/jet_ranking.sv:164 (1 lines, jet_ranking) pending[head].valid <= 1'b0;
    rtl/capture/capture_unit.sv:296-297 (2 lines, capture_unit) full <= 1'b1;
    rtl/capture/capture_unit.sv:317-318 (2 lines, capture_unit) default:
    rtl/capture/capture_unit.sv:325 (1 lines, capture_unit) overruns <= overruns + 16'd1;
    rtl/capture/capture_unit.sv:339-342 (4 lines, capture_unit) if (full) begin
    rtl/capture/capture_unit.sv:358-361 (4 lines, capture_unit) end else if (busy) begin
    rtl/capture/capture_window.sv:72-77 (6 lines, capture_window) end else if (proc_in_reset) begin
    rtl/capture/hyperram_controller.sv:140-141 (2 lines, hyperram_controller) halfword_valid = receiving;
    rtl/capture/hyperram_controller.sv:290-292 (3 lines, hyperram_controller) end else begin
    rtl/capture/hyperram_controller.sv:311-314 (4 lines, hyperram_controller) if (best_length == '0) begin
    rtl/capture/hyperram_controller.sv:340-341 (2 lines, hyperram_controller) default:
    rtl/control/card_control.sv:584-586 (3 lines, card_control) answer_data    |= 32'(REFUSAL_BANK_BUSY);
    rtl/control/card_control.sv:607-609 (3 lines, card_control) answer_data    |= 32'(REFUSAL_BANK_BUSY);
    rtl/control/card_control.sv:708-712 (5 lines, card_control) window_request <= 1'b0;
    rtl/control/card_control.sv:726-729 (4 lines, card_control) if (select && is_window && window_stale) begin
    rtl/control/card_control.sv:920 (1 lines, card_control) score_errors <= score_errors + 1'b1;
    rtl/ethernet/eth_handler.sv:577-579 (3 lines, eth_handler) if (drain_count != '0) begin
    rtl/ethernet/eth_handler.sv:851-854 (4 lines, eth_handler) reg_request   <= 1'b0;
    rtl/ethernet/eth_mdio.sv:74 (1 lines, eth_mdio) setup_ready <= 1'b1;
    rtl/ethernet/eth_mdio.sv:83-84 (2 lines, eth_mdio) 2'd1:    {setup_register, setup_data} = {5'd9, 16'h0200};
    rtl/ethernet/eth_mdio.sv:135-138 (4 lines, eth_mdio) end else if (setup_wanted) begin
    rtl/ethernet/eth_mdio.sv:170-171 (2 lines, eth_mdio) if (setup_frame)
    rtl/ethernet/eth_rx.sv:175 (1 lines, eth_rx) state <= DISCARD;
    rtl/flash/flash_unit.sv:243-246 (4 lines, flash_unit) if (is_buffer && held_at_accept) begin
    rtl/flash/flash_unit.sv:252-255 (4 lines, flash_unit) else if (is_address)
    rtl/flash/flash_unit.sv:263 (1 lines, flash_unit) window_status <= STATUS_UNKNOWN;
    rtl/flash/flash_unit.sv:294 (1 lines, flash_unit) window_status <= STATUS_UNKNOWN;
    rtl/flash/flash_unit.sv:322 (1 lines, flash_unit) default: reload_state <= RELOAD_IDLE;
    rtl/flash/flash_unit.sv:406-409 (4 lines, flash_unit) COMMAND_READ_STATUS: begin
    rtl/flash/flash_unit.sv:451 (1 lines, flash_unit) COMMAND_READ_STATUS: flash_status <= received_byte;
    rtl/flash/flash_unit.sv:535 (1 lines, flash_unit) default: state <= IDLE;
    rtl/lane/lane_delay_control.sv:212-222 (10 lines, lane_delay_control) end else begin
    rtl/lane/lane_delay_control.sv:262-272 (10 lines, lane_delay_control) if (final_pass) begin
    rtl/lane/lane_delay_control.sv:286-300 (12 lines, lane_delay_control) PLACE_LOAD: begin
    rtl/lane/lane_event_timer.sv:343 (1 lines, lane_event_timer) else state <= WAIT;
    rtl/lane/lane_receiver.sv:192 (1 lines, lane_receiver) else if (cut_now) cut <= 1'b1;
    rtl/spy/spy_capture.sv:131-133 (3 lines, spy_capture) function automatic split_t [63:0] split_table();
    rtl/spy/spy_capture.sv:262-264 (3 lines, spy_capture) end else begin
    rtl/spy/spy_capture.sv:273 (1 lines, spy_capture) default: half_address <= frame_group == 9'(GROUPS - 1) ? '0
    rtl/spy/spy_capture.sv:295-297 (3 lines, spy_capture) default: begin
    rtl/spy/spy_unit.sv:723-726 (4 lines, spy_unit) 3'(REG_REFUSAL - 12'h400):
    rtl/spy/spy_unit.sv:817-818 (2 lines, spy_unit) if (rst_lane_host)
    rtl/spy/spy_window.sv:66-69 (4 lines, spy_window) window_done      <= 1'b1;
    rtl/top/reset_sequencer.sv:165-167 (3 lines, reset_sequencer) else if (lock_wait == 7'd1) begin

Figures at the release commit ``d7cd36a``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from one ``make coverage-full`` inside ``make full`` on a
clean clone of the release commit d7cd36a (run 025). The 264 runs of the full
set (every run of ``make tb-top-full`` except the three wrap runs), including
the four runs above, and the register sweep passed, and the check passed in
total and in every unit::

   uncovered blocks: 49
   COVERAGE total 4457 of 4604 lines, 96.8 % against 90 % in total and in every unit: PASS

The capture unit's stop at the full memory (``capture_unit.sv`` 296 to 297
and 339 to 342) is run by ``make capture-depth`` on the unit alone, which is
not part of this figure. The release 1.0 column gives the figures of run 022
on commit 957a146.

.. list-table:: Lines covered at ``d7cd36a``, full set and sweep
   :header-rows: 1

   * - Unit
     - Lines
     - Hit
     - Covered
     - Release 1.0
   * - ``rtl/builder``
     - 591
     - 590
     - 99.8 %
     - 99.8 %
   * - ``rtl/capture``
     - 515
     - 485
     - 94.2 %
     - 94.2 %
   * - ``rtl/control``
     - 387
     - 368
     - 95.1 %
     - 95.1 %
   * - ``rtl/engine``
     - 221
     - 221
     - 100.0 %
     - 100.0 %
   * - ``rtl/ethernet``
     - 897
     - 878
     - 97.9 %
     - 98.8 %
   * - ``rtl/flash``
     - 287
     - 270
     - 94.1 %
     - 94.3 %
   * - ``rtl/lane``
     - 826
     - 791
     - 95.8 %
     - 95.6 %
   * - ``rtl/spy``
     - 600
     - 580
     - 96.7 %
     - 97.3 %
   * - ``rtl/top``
     - 280
     - 274
     - 97.9 %
     - 97.9 %
   * - Total
     - 4604
     - 4457
     - 96.8 %, pass
     - 97.0 %, pass

Release 1.0 left 133 of 4,435 lines uncovered in 43 blocks. The 49 lines
added to ``rtl/builder``, most of them for the window time and the eighth
rank, are all covered. The six new blocks are four blocks of the PHY start-up
writes in ``eth_mdio``, the ``default`` arm of the flash reload state and the
``SPY_REFUSAL`` read. The fifth ``eth_mdio`` block (line 67) is the old PHY
reset block.

Every uncovered block at ``d7cd36a`` is listed below with its line numbers
at that commit, the 49 blocks of the report. "Not run" means that the block
can be reached through the pins, and no run of this figure does it.

.. list-table:: Uncovered blocks at ``d7cd36a``
   :header-rows: 1

   * - Unit
     - Blocks
     - Reason
   * - builder
     - ``jet_ranking.sv`` 140
     - Reachable only by a fault. An engine never misses its score deadline
       under the fixed schedule.
   * - capture
     - ``capture_unit.sv`` 296 to 297, 339 to 342
     - Not run. The memory fills after 9,709 records, one every 14.4 us,
       which is 140 ms of simulation. ``make capture-depth`` runs it on the
       unit alone (:doc:`capture`).
   * - capture
     - ``capture_unit.sv`` 317 to 318, ``hyperram_controller.sv`` 332 to 333
     - Unreachable. The ``default`` arms of case statements that list every
       state.
   * - capture
     - ``capture_unit.sv`` 325
     - Unreachable in the card. An overrun needs three records within
       4.66 us, and the spy unit sends one every 14.4 us.
   * - capture
     - ``capture_unit.sv`` 358 to 361
     - Not run. A clear while a fetch runs, which ``capture_window`` could
       queue behind its fetch as it does the arm.
   * - capture
     - ``capture_window.sv`` 72 to 77
     - Not run. A processing reset must meet an access in flight, which
       lasts at most 20 ``clk_eth`` cycles.
   * - capture
     - ``hyperram_controller.sv`` 132 to 133, 282 to 284, 303 to 306
     - Reachable only by a device fault. The HyperRAM model returns RWDS on
       time and has a good read tap, so no late edge, no bad tap and no
       failed training occur.
   * - control
     - ``card_control.sv`` 583 to 585, 606 to 608
     - Not run. A weight access or verify while the idle bank is pending
       or draining. Over RGMII the old bank has drained before the next
       request arrives (:doc:`testbench`), so only the bus hook can do it.
   * - control
     - ``card_control.sv`` 707 to 711, 725 to 728
     - Not run. A window unit that does not answer within 60,000 cycles,
       which no unit of the image does.
   * - control
     - ``card_control.sv`` 760 to 761, 796
     - Not run. A measure and an ``IO_LATENCY`` write with the output
       stopped.
   * - control
     - ``card_control.sv`` 900
     - Reachable only by a fault, as ``jet_ranking.sv`` 140.
   * - ethernet
     - ``eth_handler.sv`` 576 to 578
     - Not run. An Ethernet domain reset with frames waiting in the
       receive slots.
   * - ethernet
     - ``eth_handler.sv`` 850 to 853
     - Unreachable in the card. ``card_control`` answers every access
       within 60,000 cycles, before the 65,536-cycle backstop.
   * - ethernet
     - ``eth_mdio.sv`` 67, 71, 80 to 81, 110 to 114, 149 to 150
     - Not run. The PHY reset ends 10 ms after the Ethernet reset and the
       start-up writes follow 100 ms later, and the longest run
       (``flash_reload``) ends at 9 ms. The Ethernet unit testbench runs
       them with short waits (``phy_start_up``).
   * - ethernet
     - ``eth_rx.sv`` 175
     - Not run. A receive reset that ends inside a frame whose byte on the
       line is not 0x55.
   * - flash
     - ``flash_unit.sv`` 242 to 245, 251 to 254, 262, 293, 405 to 408, 450
     - Not run. A buffer read while the flash is busy or a reload waits,
       reads of the address and length settings, unknown addresses, and the
       read-status command.
   * - flash
     - ``flash_unit.sv`` 321, 534
     - Unreachable. The ``default`` arms of case statements that list every
       state. The reload state has three states in two bits.
   * - lane
     - ``lane_delay_control.sv`` 212 to 222, 262 to 272, 286 to 300
     - Not run. The end of a scan and the placement of the lanes, which a
       whole scan of 128 taps (18.6 ms) reaches. ``lane_scan`` stops after
       two taps.
   * - lane
     - ``lane_event_timer.sv`` 310 to 311
     - Not run. The measure command with the output stopped.
   * - lane
     - ``lane_receiver.sv`` 192
     - Not run. A frame cut by a source switch, which needs a lane whose
       offset was unknown at the freeze or whose frames have moved since
       (:doc:`lane_side`, "Source switches"). The lane-side testbench cuts
       frames.
   * - spy
     - ``spy_capture.sv`` 117 to 119
     - Unreachable. A function evaluated at elaboration only.
   * - spy
     - ``spy_capture.sv`` 246 to 248, 257
     - Not run. A capture record whose frame starts in the last half of a
       group, which the frame offsets of the cases never give.
   * - spy
     - ``spy_capture.sv`` 280 to 282
     - Unreachable. The ``default`` arm of a case statement that lists every
       state.
   * - spy
     - ``spy_unit.sv`` 723 to 726
     - Not run for lines 723 and 724, a read of ``SPY_REFUSAL``, which only
       the spy unit testbench makes. Lines 725 and 726 are unreachable,
       because ``value_next`` admits only the five registers that the case
       statement lists.
   * - spy
     - ``spy_unit.sv`` 817 to 818, ``spy_window.sv`` 66 to 69
     - Not run. A lane reset that meets a spy access in flight.
   * - top
     - ``reset_sequencer.sv`` 126 to 127, 129
     - Not run. The processing reset command of ``CARD_COMMAND``.
   * - top
     - ``reset_sequencer.sv`` 150 to 152
     - Not run. A PLL lock loss while ``clk40`` runs.


Four-state run
--------------

``run_fourstate.py`` elaborates the design with ``tb/top/elaborate.tcl``,
because Icarus 13 cannot read the RTL, and builds it in Icarus with the
primitive models of ``sim/ecp5``, the top-level testbench and
``unknown_monitor`` as a second root. It then runs ``random_full_rate`` with
``+max_events=9``. The monitor arms when ``rst_eth``, ``rst_lane`` and
``rst_proc`` of ``trigger_top`` are all low, and pauses while any of them is
high again.

.. list-table:: Signals checked once armed
   :header-rows: 1

   * - Signals
     - Sampled
   * - Every output port, and the inout ports as the board pulls them
     - At arming and on every change. A released inout without a pull
       (``flash_mosi``) may read ``z``, so only ``x`` counts there.
   * - ``lane_reset_request``, ``proc_reset_request``, ``sequence_state``,
       ``lane_ready``, ``proc_ready``, ``reg_done``, ``reg_status`` with
       ``reg_done``, ``output_stop``, ``swap_request``, ``cfg_write``
     - Every rising edge of ``clk_eth``
   * - ``event_synced``, ``tx_word``, ``no_result_count``
     - Every rising edge of ``clk_lane``
   * - ``phase_locked``, ``event_phase``, ``slot_valid``, ``mask_valid``,
       ``event_live``, ``column_valid``, ``score_valid``, ``result_write``,
       ``result_event_number`` with ``result_write``, ``swap_ack``,
       ``bank_in_use``, ``score_error``
     - Every rising edge of ``clk_proc``

The monitor prints the first unknown of every signal and a count per signal.
The run passes when the testbench passes, the monitor armed, and no unknown
was seen. With ``--plant`` the monitor forces ``output_stop`` to ``x`` for
100 ns, which must fail the run. ``--dump FILE`` writes a VCD of the card's
top level.

Result and cause
~~~~~~~~~~~~~~~~

The run passes at ``1e7b614``: 3 events compared, 0 mismatched, 4954 samples
from 8997 ns and no unknown value.

It failed at ``55a8b91`` and ``b3623aa``. There the monitor armed at 8997 ns,
and ``phase_locked``, ``event_phase`` and ``event_live`` were ``x`` from the
first ``clk_proc`` edge after ``rst_proc`` fell. The unknown then reached
``result_write`` at 9.80 us, ``no_result_count`` at 13.60 us and ``lane_tx``
at 13.65 us.

The origin was in ``lane_event_timer``. Its toggles ``toggle``, ``done``,
``epoch_check``, ``epoch`` and ``release_word`` are never reset, to avoid a
false edge in the other clocks, and take their enables from ``state``,
``phase`` and ``sync_start``. Those have no initial value and are cleared by
the synchronous ``rst_lane`` only at the first ``clk_lane`` edge (1.94 us), so
at that edge ``mask_copy`` and ``sync_start`` were ``x``. In the elaborated
design an ``if`` becomes a multiplexer, which passes an ``x`` select on, so the
toggles turned ``x`` at 1.94 us and stayed so. ``lane_proc_timing``
synchronizes ``event_toggle`` and ``epoch_toggle`` and starts its phase
counter from them. On the device every flop starts at 0 after configuration,
so this did not fail in silicon, but the four-state run could not pass.

``1e7b614`` qualifies the enables with ``!rst_lane``, which is high from time
zero. The same change alone in a copy of ``55a8b91`` already made the run pass.
The planted run on that copy failed on ``output_stop`` and then ``tx_word``
and ``lane_tx``, as it must.


Netlist smoke test
------------------

``run_netlist.py`` writes the bank 0 image with ``flow/images.sh`` and
synthesizes with ``flow/synth.tcl``, both into ``NETLIST_BUILD`` (``--reuse``
keeps a synthesized design that is already there). It reads
``trigger_top.json`` back into Yosys, deletes the ``$scopeinfo`` cells and
writes ``netlist.v`` with ``write_verilog -noattr``. The netlist keeps the
bank 0 image in the ``INITVAL`` parameters of its block RAMs, so
``tb_netlist`` sets no image.

The simulation library is the ECP5 library of Yosys (``yosys-config
--datdir``/``ecp5``). Its ``cells_sim.v`` declares ``DP16KD`` as a black box,
so the script compiles the two files that ``cells_sim.v`` includes and takes
the block RAM model from ``tb/netlist``. It lists every cell type of the
netlist and fails when one has no model.

.. list-table:: Cell models
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``PFUMX``, ``L6MUX21``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``,
       ``CCU2C``
     - ``common_sim.vh`` and ``ccu2c_sim.vh`` of the Yosys library
   * - ``DP16KD``
     - ``tb/netlist/DP16KD.v``
   * - ``$_TBUF_``
     - ``tb/netlist/tbuf_cell.v``
   * - ``EHXPLLL``, ``ECLKSYNCB``, ``ECLKBRIDGECS``, ``CLKDIVF``, ``DELAYF``,
       ``IDDRX2F``, ``ODDRX2F``, ``IDDRX1F``, ``ODDRX1F``, ``MULT18X18D``,
       ``USRMCLK``
     - ``sim/ecp5``

The block RAM model follows the layout that Yosys writes. The contents are 1024
words of 18 bits, one word to each 20-bit field of the ``INITVAL`` strings,
and a word is addressed by bits 13 to 4. Widths below 9 skip the parity bits 8
and 17. In the 36-bit mode port A writes, address bits 3 to 0 of port A enable
the four bytes, port B reads, and the low half of the word leaves on ``DOA``.
Before the design, the script maps an inferred memory of each width (1, 2, 4,
9, 18 and 36 bits) through ``synth_ecp5`` and compares the mapped copy with the
inferred one over every word and random writes, so a wrong layout stops the
test. A copy of the model that read the 36-bit word from the wrong half
failed this check with 2045 of 2048 reads wrong.

``tb_netlist`` cannot poll the card, because the netlist keeps no hook names,
so it starts the lanes at 12 us. The RTL runs of ``random_full_rate`` find the
card running by 9.3 us, and other cases without a bank load by 12.4 us, so
give ``+stimulus_start_ps`` for a slower case. It drives ``lanes.hex`` like
``tb_top`` and compares the output frames with ``frame_checker``. The test
passes when the result line shows at least one compared event and
``result=PASS``.

Result
~~~~~~

The netlist was synthesized from the working tree of 2026-12-21 at 13:34
(commit ``55a8b91`` with RTL changes in progress), because the test was built
while the units were being committed. It held 45,207 ``LUT4``, 49,912
``TRELLIS_FF``, 111 ``DP16KD`` and 97 ``MULT18X18D``. The first 9 events of
``random_full_rate`` passed::

   event 6 number 0xffe capture line 410 latency ns 1200.000 1200.000 1200.000 1200.000, match
   event 7 number 0xfff capture line 464 latency ns 1200.000 1200.000 1200.000 1200.000, match
   event 8 number 0x000 capture line 518 latency ns 1200.000 1200.000 1200.000 1200.000, match
   TB_RESULT case=random_full_rate events=9 compared=3 relaxed=0 mismatched_events=0 ... errors=0 result=PASS

.. list-table:: Run time, one core each
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis (``flow/synth.tcl``)
     - 10 min
   * - ``write_verilog`` (1.3 million lines)
     - 11 s
   * - Block RAM model check, six widths
     - 1.5 min
   * - Icarus elaboration of the netlist
     - 51 min
   * - Simulation of 18.4 us (9 events)
     - 32 min

Verilator was tried first and given up: it wrote 188 C++ files of up to 4 MB,
and compiling them at ``-Os`` took about 4 min each. Flattening the fabric
cells into one module with Yosys did not make the Icarus elaboration shorter
either (still running after 46 min when it was stopped).


What was run
------------

The runs were made with Verilator 5.046, Icarus 13 and Yosys 0.69, at the
commits in the table. A later row supersedes an earlier one of the same check.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - Line coverage, full set and sweep
     - ``b3623aa``
     - 90.5 %, pass
   * - Line coverage, full set alone
     - ``b3623aa``
     - 88.0 %, fail
   * - Line coverage, full set and sweep
     - ``1e7b614``
     - 79.8 %, fail, and 8 runs of the full set fail
   * - Line coverage, full set and sweep
     - ``474a11f``
     - 90.1 %, pass
   * - Four-state run
     - ``55a8b91``, ``b3623aa``
     - Fail, cause above
   * - Four-state run
     - ``1e7b614``
     - Pass
   * - Four-state run
     - ``d4c2a79`` to the commit before ``77c0e1d``
     - Fail, the lane side's reset copies unknown before the first lane
       clock edge
   * - Four-state run
     - ``b246382``
     - Pass, 4,815 samples from 4,127 ns
   * - Four-state run with ``--plant``
     - Copy of ``55a8b91`` with the toggle enables qualified
     - Fail, as it must
   * - Block RAM model against the inferred memories
     - Yosys 0.69
     - Pass, all six widths
   * - Netlist smoke test
     - Working tree of 13:34
     - Pass, 3 events compared
   * - Netlist smoke test
     - ``b246382``, synthesized again from its sources
     - Pass, 9 events, 3 compared, none mismatched, latency 1200 ns
   * - Four-state run
     - ``6a47624`` (run 021)
     - Fail, no lane locked: the spy's command flags and the release strobe
       had no start value, fixed in ``c8edc4d``
   * - Netlist smoke test, both word orders
     - ``6a47624`` (run 021)
     - Pass, 3 events compared, latency 1200 ns, 7,422 s and 7,255 s
   * - Line coverage, full set and sweep
     - ``957a146`` (run 022)
     - 97.0 %, every unit 94.2 % or more, pass
   * - Four-state run
     - ``957a146`` (run 022)
     - Pass, 4,815 samples from 4,127 ns, no unknown value
   * - Line coverage, full set and sweep
     - ``d7cd36a`` (run 025)
     - 96.8 %, every unit 94.1 % or more, pass
   * - Four-state run
     - ``d7cd36a`` (run 025)
     - Pass, 4,883 samples from 4,127 ns, no unknown value, 3 events
       compared at 1200.0 ns

Open points
~~~~~~~~~~~

* The netlist smoke test cannot settle the 36-bit block RAM word order,
  because each order runs on its own model (:doc:`memories`).
