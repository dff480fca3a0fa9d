Illimani-DPD interface
======================

Illimani-DPD is seen from three sides: the capture port from the feedback alignment block, the export port toward the forward predistorter, and an AHB-Lite slave on the fabric clock that holds the configuration, the commands and the status. This document gives what is seen at each port and register, fully enough to build a testbench from. The arithmetic behind the exported values is in the Illimani-DPD specification, section Arithmetic.

Ports
-----

===================  =====  ===========  ============================================================
Port                 Dir    Clock        Function
===================  =====  ===========  ============================================================
``core_clk``         in                  core clock, 1.10592 GHz (904 ps)
``core_rst_n``       in     async        core reset, active low
``fabric_clk``       in                  fabric clock, 400 MHz (2.5 ns), asynchronous to the core
``fabric_rst_n``     in     async        fabric reset, active low
``cap_valid``        in     core_clk     capture beat valid
``cap_data[127:0]``  in     core_clk     capture beat, eight Q1.15 values (see below)
``cap_ready``        out    core_clk     capture buffer takes a beat
``exp_valid``        out    core_clk     export beat valid
``exp_data[63:0]``   out    core_clk     export beat, four Q2.14 gains (see below)
``exp_addr[9:0]``    out    core_clk     export cell address {tap[1:0], node_a[3:0], node_b[3:0]}
``exp_ready``        in     core_clk     forward predistorter takes the beat
``hsel``             in     fabric_clk   AHB-Lite slave select
``haddr[11:0]``      in     fabric_clk   byte address
``htrans[1:0]``      in     fabric_clk   transfer type
``hwrite``           in     fabric_clk   write
``hsize[2:0]``       in     fabric_clk   ignored, every access is a 32-bit word access
``hburst[2:0]``      in     fabric_clk   ignored
``hprot[3:0]``       in     fabric_clk   ignored
``hwdata[31:0]``     in     fabric_clk   write data
``hready``           in     fabric_clk   bus ready
``hreadyout``        out    fabric_clk   slave ready
``hresp``            out    fabric_clk   slave response, 1 for ERROR
``hrdata[31:0]``     out    fabric_clk   read data
``irq``              out    fabric_clk   interrupt, level, active high
``scan_en``          in     both         scan shift enable, 0 in functional mode
``scan_mode``        in     both         scan test mode, 0 in functional mode
``scan_in[8:0]``     in     both         scan chain inputs (chains 0 to 7 core, chain 8 fabric)
``scan_out[8:0]``    out    both         scan chain outputs
===================  =====  ===========  ============================================================

Every output is driven by a register. Every input lands on a register, except ``exp_ready``, which also drives the load enable of the export output register through one gate. No input reaches an output through logic alone.

Capture beat
~~~~~~~~~~~~

=================  ==========================================
``cap_data`` bits  Value (signed Q1.15)
=================  ==========================================
127:112            band A transmitted sample z, I
111:96             band A transmitted sample z, Q
95:80              band A feedback sample y, I
79:64              band A feedback sample y, Q
63:48              band B transmitted sample z, I
47:32              band B transmitted sample z, Q
31:16              band B feedback sample y, I
15:0               band B feedback sample y, Q
=================  ==========================================

Export beat
~~~~~~~~~~~

=================  ====================================================
``exp_data`` bits  Value (signed Q2.14, rounded from the table cell)
=================  ====================================================
63:48              band A gain, I
47:32              band A gain, Q
31:16              band B gain, I
15:0               band B gain, Q
=================  ====================================================

``exp_addr`` is {tap, node_a, node_b}, where tap is 0 to TAPS - 1 and node_a and node_b are the table node indices 0 to 15 of band A and band B.

Capture and export handshakes
-----------------------------

Both ports follow valid/ready: a beat moves in every ``core_clk`` cycle in which valid and ready are both high at the rising edge.

A CAPTURE command opens the capture buffer. ``cap_ready`` rises at most 4 core cycles after the command is accepted and stays high until exactly 1,024 beats have been taken. Beat e (counted from 0) becomes buffer entry e. ``cap_ready`` is low in the cycle after the 1,024th beat and stays low until the next CAPTURE. ``cap_valid`` and ``cap_data`` are ignored while ``cap_ready`` is low, and ``cap_valid`` may stay low for any number of cycles. The CAPTURE_DONE event is raised once the last entry is written, at most 4 core cycles after the last beat is taken.

An EXPORT command sends TAPS x 256 beats in ascending order of ``exp_addr``, from 0 to TAPS x 256 - 1, each exactly once. ``exp_valid`` stays high, with ``exp_data`` and ``exp_addr`` unchanged, until the beat is taken, and a beat can be taken in every cycle. ``exp_ready`` may be held low for any number of cycles, which stalls the export and nothing else. The first beat shows on the port at most 10 core cycles after the EXPORT command is accepted. The EXPORT_DONE event is raised at most 4 core cycles after the last beat is taken.

Commands
--------

A write to COMMAND sends a command to the core. The command carries a snapshot of STEP, GAIN_A, GAIN_B and INIT_GAIN as they are at the end of the write's data phase, and the core uses only that snapshot for the whole operation. Later writes to those registers never change a running operation.

====  ==========  ===========================================================================  =============
Code  Command     Operation                                                                    Done event
====  ==========  ===========================================================================  =============
1     CAPTURE     take 1,024 capture beats into the capture buffer                             CAPTURE_DONE
2     INIT        write INIT_GAIN to every cell of tap 0 and zero to every cell of the others  INIT_DONE
3     PASS        one LMS training pass over the 1,024 captured samples                        PASS_DONE
4     EXPORT      send every cell of every tap on the export port                              EXPORT_DONE
====  ==========  ===========================================================================  =============

INIT writes both bands of each tap-0 cell with (INIT_GAIN.I x 2^16, INIT_GAIN.Q x 2^16), so an initialized table exports INIT_GAIN on tap 0 and zero on every other tap. INIT_DONE is raised at most 260 core cycles after INIT is accepted. With INIT_GAIN at 1.0 (0x4000_0000) the trained predistorter starts as a pass-through.

The core runs one operation at a time. A command that reaches the core while an operation runs is acknowledged at once and rejected: the operation goes on unchanged and the REJECTED event is raised. This covers a command during a pass, init or export, and a CAPTURE while a pass reads the buffer. A rejected command leaves no other trace.

Command crossing
~~~~~~~~~~~~~~~~

A COMMAND write sets a request that crosses into the core domain, and the core acknowledges it. STATUS.PENDING is high from the end of the write until the acknowledge is back in the fabric domain, which takes at most 16 fabric cycles while both domains run. A write to COMMAND, STEP, GAIN_A, GAIN_B or INIT_GAIN while PENDING is high is held with ``hreadyout`` low until PENDING falls, and then completes as if it had just started. Reads, and writes to IRQ_STATUS and IRQ_ENABLE, are never held.

Either clock can stop in functional mode. Nothing is lost, and every crossing and operation completes once both clocks run again. While ``core_clk`` is stopped PENDING stays high, so a held write keeps ``hreadyout`` low until it runs.

Registers
---------

Registers are 32 bits wide at word addresses. ``haddr[11:2]`` selects the word and ``haddr[1:0]`` is ignored. Reads of unlisted addresses and of COMMAND return zero. Writes to read-only or unlisted addresses are ignored and complete with OKAY.

======  ===========  ====  ============  ==================================================================
Offset  Name         Type  Reset         Fields
======  ===========  ====  ============  ==================================================================
0x000   ID           RO    0x4450_44nn   nn = TAPS
0x004   COMMAND      WO    0             [2:0] command code
0x008   STATUS       RO    0             [0] BUSY, [3:1] OPERATION, [4] CORE_IN_RESET, [5] PENDING
0x00C   IRQ_STATUS   W1C   0             [0] CAPTURE_DONE, [1] INIT_DONE, [2] PASS_DONE, [3] EXPORT_DONE,
                                         [4] REJECTED, [5] CORE_RESET
0x010   IRQ_ENABLE   RW    0             [5:0] one enable for each IRQ_STATUS bit
0x014   STEP         RW    0x0000_0008   [4:0] mu, the step size as a right shift
0x018   GAIN_A       RW    0x4000_0000   [31:16] I, [15:0] Q, signed Q2.14 normalization gain of band A
0x01C   GAIN_B       RW    0x4000_0000   [31:16] I, [15:0] Q, signed Q2.14 normalization gain of band B
0x020   INIT_GAIN    RW    0x4000_0000   [31:16] I, [15:0] Q, signed Q2.14
0x024   PASS_COUNT   RO    0             [15:0] passes completed since the last core reset, wrapping
0x028   PASS_CYCLES  RO    0             [15:0] core cycles of the last completed pass
0x02C   IRQ_MASKED   RO    0             [5:0] IRQ_STATUS AND IRQ_ENABLE
======  ===========  ====  ============  ==================================================================

Unlisted bits read as zero. OPERATION is 0 when idle, else the code of the running command.

BUSY, OPERATION, PASS_COUNT and PASS_CYCLES are a snapshot that the core sends to the fabric domain whenever the previous one has been acknowledged, so they are at most 32 fabric cycles old while both domains run. The four values of one snapshot always belong together, so a counter is never read torn.

PASS_CYCLES counts from the core cycle in which the PASS command is accepted to the cycle of the last table write-back, both included. At TAPS = 4 it is 12,288 plus the fill, and must not exceed 12,416.

Interrupts
~~~~~~~~~~

An event sets its IRQ_STATUS bit, which stays set until software writes 1 to it. Writing 1 to a bit in the same cycle as a new event of that bit leaves it set. ``irq`` is high while any IRQ_STATUS bit and its IRQ_ENABLE bit are both set, and follows a change one fabric cycle later. Events travel with the status snapshot, so two events raised in consecutive core cycles both arrive, and an event is delivered once. CORE_RESET is set in every fabric cycle in which CORE_IN_RESET is high.

IRQ_MASKED returns IRQ_STATUS AND IRQ_ENABLE in bits [5:0], so you can find the interrupt that raised ``irq`` with one read. A read of it returns the AND of what reads of IRQ_STATUS and IRQ_ENABLE in the same transfer would return. A write to either register in the transfer just before is therefore seen, as it is by a read of that register. An event that arrives in the cycle in which a read is sampled can show in that read or from the next read on, in IRQ_STATUS and IRQ_MASKED alike. Bits [31:6] read as zero. A write to IRQ_MASKED is ignored and completes with OKAY and no wait state, as a write to any other read-only register does, also while PENDING is high.

Release 1.5 added IRQ_MASKED by a metal-only ECO on the base layers of release 1.4, and from release 1.6 it is part of the base layers. A release 1.4 part does not have it and reads zero at 0x02C, as at any unlisted address.

AHB responses
-------------

Every transfer gets exactly one response. A read, and a write to any register but COMMAND, completes with OKAY and no wait state. A COMMAND write takes one wait state, because its code arrives in the data phase, and a held write (see Command crossing) has more.

+------------------------------------------------------------------------------+--------------------------+
| Case                                                                         | Response                 |
+==============================================================================+==========================+
| any transfer whose address phase is sampled from the third rising            | ERROR                    |
| ``fabric_clk`` edge after ``fabric_rst_n`` falls up to and including the     |                          |
| second rising edge with ``fabric_rst_n`` high                                |                          |
+------------------------------------------------------------------------------+--------------------------+
| a write held (PENDING) when the fabric reset reaches the slave               | ERROR, nothing written   |
+------------------------------------------------------------------------------+--------------------------+
| a held write whose PENDING falls before the second fabric edge after         | served as if not held    |
| ``fabric_rst_n`` falls                                                       |                          |
+------------------------------------------------------------------------------+--------------------------+
| COMMAND write with a code other than 1 to 4                                  | ERROR                    |
+------------------------------------------------------------------------------+--------------------------+
| COMMAND write while CORE_IN_RESET is high (checked after any hold)           | ERROR                    |
+------------------------------------------------------------------------------+--------------------------+
| COMMAND write otherwise                                                      | OKAY, command sent       |
+------------------------------------------------------------------------------+--------------------------+

The fabric reset reaches the slave through a two-stage synchronizer, so a transfer sampled at the first or second edge after ``fabric_rst_n`` falls is still served. Its register effect is then cleared by the reset, but a command so written has already been sent and runs exactly once.

ERROR takes two cycles, as AHB-Lite requires: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. A transfer that gets ERROR changes nothing. ``hreadyout`` is high and ``hresp`` low whenever no response is under way. During reset this holds from the sixth rising ``fabric_clk`` edge of the reset on. Before that edge, after power-up, the flags can show any pattern.

Resets
------

Each reset port is asynchronous and active low, and must be held low for at least 20 ns with both clocks running. Inside, each is synchronized to its own clock and then resets the control registers synchronously. ``scan_mode`` high makes the reset ports drive the resets directly.

A core reset alone:

* stops any running operation at once and discards any command or status event that is in flight. Table and capture buffer contents are not cleared, and an interrupted pass or init leaves a table that is partly updated;
* brings ``cap_ready`` and ``exp_valid`` low within 4 core cycles of ``core_rst_n`` falling, and keeps them low until a new command opens the port;
* sets CORE_IN_RESET in the fabric domain within 4 fabric cycles, which sets CORE_RESET and so can raise ``irq``. CORE_IN_RESET falls within 8 fabric cycles after ``core_rst_n`` rises, and never before the second, so a COMMAND written in the first fabric cycle after the release gets ERROR;
* clears PASS_COUNT and PASS_CYCLES and makes STATUS idle once the next snapshot arrives. Configuration registers and IRQ_ENABLE keep their values.

A command that was written just before or during a core reset can be lost although its write completed with OKAY. CORE_RESET tells software to issue it again.

A fabric reset alone:

* resets every register of the fabric domain to its reset value and clears PENDING;
* answers every transfer with ERROR from the third fabric edge after ``fabric_rst_n`` falls until the reset has ended, as given above;
* leaves a command that was sent before the reset reached the slave to run exactly once;
* leaves the core domain running. A running operation goes on, and a status event that the core raises while the fabric domain, or its end of the status crossing, is in reset is discarded. STATUS shows BUSY and OPERATION of the running operation again at most 32 fabric cycles after the reset ends.

After both resets, every register holds its reset value, except that CORE_RESET can be set because the fabric domain may leave reset before the core.

Conflicts and order
-------------------

=======================================================================  ===============================================================
Case                                                                     Outcome
=======================================================================  ===============================================================
COMMAND while an operation runs                                          acknowledged, rejected, REJECTED event, operation unchanged
COMMAND or configuration write while PENDING                             held with wait states until the acknowledge, then served
COMMAND while the core is in reset                                       ERROR, nothing sent
configuration write during an operation                                  takes effect for the next command only
CAPTURE while a pass runs                                                rejected, buffer unchanged
``exp_ready`` low                                                        export stalls with the beat held, nothing lost or repeated
``cap_valid`` low                                                        capture waits, entries keep their order
IRQ_STATUS write of 1 in the cycle an event of that bit arrives          bit stays set
two events in consecutive core cycles                                    both delivered
read of a register right after a write to it                             returns the written value
STATUS read sampled at the edge that ends a COMMAND write                 shows PENDING high
=======================================================================  ===============================================================

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1, both clocks run at 10 ns, and every flip-flop belongs to one of nine chains: chains 0 to 7 hold core flip-flops and chain 8 holds fabric flip-flops. The scan flip-flop has an inverting output, so a chain inverts its data an odd or even number of times, as recorded with the chain order in the flow's scan report. Before stitching, ``scan_out`` is tied low.
