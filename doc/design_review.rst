Illimani-DPD design review
==========================

The plan was checked against the requirements in two independent readings, made apart from the writing of the plan, each of which worked concrete cases through it. Findings R1 to R10 come from the first reading, and S1 to S4 from the second. Each row gives the failing case, its severity, the change made and the testbench run or flow run that covers it. Run names are those of the testbench (``+test=NAME``) and of the run records in runs/.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A cell at 0x7FFF8000 or above rounds to 0x8000 (-2.0) when read as Q2.14, and a 32-bit delta with mu = 0 and a large error wraps.
     - serious
     - Every narrowing rounds half up and then saturates, the delta saturates to 32 bits before the add, and u saturates symmetrically (specification, section Arithmetic).
     - ``saturate``, which drives cells to both limits with mu = 0 and checks every export beat (passes; it fails on an RTL copy without the read clamp)
   * - R2
     - Write-backs in slots 0 to 2 of a pass use unreset delta registers, so node (0, 0) drifts and a second pass takes what the first left behind.
     - serious
     - Every update slot has a valid bit, true only for samples 0 to 1,023, and an invalid slot issues no update read or write-back.
     - ``passes`` (two passes back to back, passes; it fails on an RTL copy that writes back in slots 0 to 2). Gate-level runs from three random starts and all ones pass on the synthesized and the final netlist (sign-off gatesim, 24 of 24, runs signoff-1, signoff-3, signoff-5 and signoff-6 with their Vt recoveries; in signoff-2 the final netlist failed the runs from one random start, because the bench judged the AHB response before the first reset had ended)
   * - R3
     - A reset of one domain alone decodes an old toggle as a new command, or raises irq for a completion from before the reset.
     - serious
     - Each reset is synchronized into the other domain and resets that domain's end of both crossings; each reset has a minimum length of 20 ns; a command written while the core is in reset gets ERROR.
     - ``resets`` with ``domain=core``, ``fabric``, ``both``, ``sweep_core`` and ``sweep_fabric`` (all pass)
   * - R4
     - Configuration changes while a command crosses, two commands merge, status events merge, and a counter is read torn.
     - serious
     - Request and acknowledge in both directions, a configuration snapshot taken by the command write, held writes while a request is pending, and status returned as held snapshots.
     - ``commands`` (passes)
   * - R5
     - With exp_ready registered only, a beat is shown twice or changes under valid.
     - serious
     - exp_ready drives the export output register's load enable through one gate, and every other use is registered.
     - ``export_stall`` (passes; it and six other runs fail on an RTL copy whose export register ignores exp_ready)
   * - R6
     - A bank turned 90 degrees has no M4 track onto its pins, and its supply stripes run parallel to the M5 straps.
     - serious
     - Every macro stands upright (R0 or MY), and bank10 and bank11 face each other across a north-south channel.
     - floorplan check in CI (every macro R0 or MY, passes) and the placed runs
   * - R7
     - The hub cannot hold the units given to it at 79% before tree, scan and repair cells.
     - serious
     - The update unit and register slave move to the SE arm's south strip.
     - region utilization of place-5 (runs/place-4.rst, ``make report-units``). The placer put most of the update in the hub rather than the south strip, but the hub holds 46.2% of its free area with repair cells and taps, and no region is above half full, so the case does not arise
   * - R8
     - At TAPS = 3 a lane built to 24 stages writes sample n's tap 0 after sample n + 4 has read it.
     - minor
     - Lane and update are held to 18 arithmetic stages between the lane input register and the update output register, with a transport register at each end, and at TAPS = 4 the six remaining stages delay the error word.
     - ``visibility`` (passes), in which lags of 1, 2, 3, 5, 6 and 7 samples each change the exported table
   * - R9
     - The size limit of 100,000 cells passes a netlist three times the estimate.
     - not changed
     - The limit is a ceiling against a runaway netlist, and synthesis settings alone move a count by about half. TAPS, the 53% utilization at RTL freeze and the die area hold the design to its size.
     - the README's placed-cell figure against 50,000 (68,376 synthesized in synth-3 of efedc2f, 84,721 placed in signoff-3, 81,508 placed in signoff-5 once the scan chains follow the clock-gate branches, 78,416 placed in signoff-6 with the rebuilt clock tree)
   * - R10
     - irq had no checked output budget.
     - minor
     - The limits carry a func budget for irq of 1.1 ns.
     - sign-off's sdc check (passes in ``signoff --early``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - INIT wrote the same gain into all four taps, so an untrained table with INIT_GAIN = 1.0 modelled u(n) + u(n-1) + u(n-2) + u(n-3) and no setting gave a pass-through start.
     - serious
     - INIT writes INIT_GAIN to tap 0 and zero to every other tap, in the specification, the reference model and the RTL.
     - ``workload``, which checks the export after INIT alone (passes)
   * - S2
     - A transfer in the first cycles after fabric_rst_n rises was forgotten by a slave held in reset, yet could complete with OKAY.
     - serious
     - The AHB response logic is not reset and answers every transfer with ERROR until the register file leaves reset, two fabric edges after the port rises.
     - ``resets`` with ``domain=fabric``, with accesses at the first three edges after the fall and after the release (passes)
   * - S3
     - A command written while the core is busy had no defined outcome, and holding its acknowledge could block the bus for the length of a pass.
     - serious
     - The core acknowledges every command at once and rejects one that arrives while busy, with the REJECTED event. The busy state lives in the core and returns to the fabric in every status snapshot, also after a fabric reset.
     - ``commands`` and ``resets`` (pass)
   * - S4
     - A core reset discarded a command that had been accepted with OKAY, with no sign to software.
     - serious
     - The specification states that a core reset discards commands, operations and events in flight, and the fabric domain sets the sticky CORE_RESET bit, which can raise irq.
     - ``resets`` with ``domain=core`` and ``sweep_core`` (pass)
