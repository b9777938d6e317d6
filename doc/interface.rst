.. ----------------------------------------------------------------
.. interface.rst  Ports, streams and registers of Torrevieja-CBF
.. ----------------------------------------------------------------

========================
Torrevieja-CBF Interface
========================

1 Ports
=======

``cbf_top`` has the ports below. A budget is the part of the clock period used
outside the block. An input arrives that long after the clock edge, and an
output must be valid that long before the next edge. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF. In scan shift every port has 40%
of the 10 ns period (4,000 ps). The edge of each pin is given in
*Torrevieja-CBF Specification*, section 8.1.

=================  ===  =====  =====  ===========  =========================================
Port               Dir  Width  Clock  Budget (ps)  Description
=================  ===  =====  =====  ===========  =========================================
``clk``            in   1                          Compute clock, 1.041 ns
``rst_n``          in   1      async               Compute reset, active low
``hclk``           in   1                          Fabric clock, 2.5 ns, asynchronous to clk
``hresetn``        in   1      hclk   1,000        Fabric (AHB) reset, active low
``s_axis_tdata``   in   96     clk    470          One row of H (section 2)
``s_axis_tvalid``  in   1      clk    470          PHY beat valid
``s_axis_tready``  out  1      clk    470          Beat accepted when high with tvalid
``s_axis_tlast``   in   1      clk    470          Last beat of a sounding
``m_axis_tdata``   out  64     clk    570          Report beat (section 3)
``m_axis_tvalid``  out  1      clk    570          Report beat valid
``m_axis_tready``  in   1      clk    570          MAC ready
``m_axis_tlast``   out  1      clk    570          Last beat of a report
``ahb_hsel``       in   1      hclk   1,000        Slave select
``ahb_haddr``      in   12     hclk   1,000        Byte address
``ahb_htrans``     in   2      hclk   1,000        Transfer type
``ahb_hwrite``     in   1      hclk   1,000        Write
``ahb_hsize``      in   3      hclk   1,000        Transfer size
``ahb_hwdata``     in   32     hclk   1,000        Write data
``ahb_hready``     in   1      hclk   1,000        Previous transfer done
``ahb_hreadyout``  out  1      hclk   1,100        Always 1 (no wait states)
``ahb_hrdata``     out  32     hclk   1,100        Read data
``ahb_hresp``      out  1      hclk   1,100        Always 0 (OKAY)
``irq``            out  1      hclk   1,100        Interrupt, active high, level
``scan_en``        in   1      both   4,000 shift  Scan shift enable, 0 in functional mode
``test_mode``      in   1      both   4,000 shift  Test mode, 0 in functional mode
``scan_in``        in   8      both   4,000 shift  Chain inputs, bit 0 on the hclk chain
``scan_out``       out  8      both   4,000 shift  Chain outputs, bit 0 on the hclk chain
=================  ===  =====  =====  ===========  =========================================

``rst_n`` may change at any time, because it is synchronized inside for both
assertion and release. ``hresetn`` is timed as an hclk input and must be
asserted and released synchronously to hclk.

2 PHY stream
============

2.1 Beat format
---------------

The PHY stream is AXI4-Stream. A beat transfers in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high, and it carries one row
of a group's 4x4 channel matrix in the layout below (c = 0 to 3).

=====================  =========================================================
Bits                   Field
=====================  =========================================================
[24c + 11 : 24c]       I of column c, 12-bit two's complement
[24c + 23 : 24c + 12]  Q of column c, 12-bit two's complement
=====================  =========================================================

``s_axis_tready`` comes from a register. After an accepted beat it is low for at
least three cycles, so the stream takes at most one beat every four clk cycles.
When none of the conditions below holds, it rises again after exactly three low
cycles.
It is low while either reset is active and until the configuration re-sent
after the reset has arrived. For a fabric reset it falls within 5 clk cycles of
``hresetn`` falling. It can also be low when the Gram ring is full or while the
end record of a sounding waits to be written, and the PHY holds its beat until
it is accepted.

2.2 Soundings and groups
------------------------

The PHY stream is cut into soundings and groups by the following rules.

1. A sounding starts at the first beat accepted after the previous sounding
   ended. It uses the configuration (codebook and SNR offset) that is in force
   in the compute domain at that beat, for all of its groups.
2. Every four accepted beats of a sounding form a group, beats 0 to 3 being
   rows 0 to 3.
3. ``s_axis_tlast`` on row 3 completes the group and ends the sounding.
4. ``s_axis_tlast`` on row 0, 1 or 2 drops the incomplete group, sets the
   sounding's partial flag and ends it. On row 0 of the first group it gives an
   empty sounding, whose report is a summary beat with 0 groups and the
   partial flag set.
5. After 512 complete groups without ``s_axis_tlast`` the further beats are
   accepted and dropped up to and including the next ``s_axis_tlast``, and the
   sounding's overflow flag is set. Its report carries 512 groups, with the
   partial flag at 0. A sounding whose 512th group ends with ``s_axis_tlast``
   is complete and has no overflow.
6. If a compute reset comes while a sounding is in progress, the beats after the
   reset are accepted and dropped up to and including the next
   ``s_axis_tlast``, and no report is made for that sounding. A beat accepted
   before ``s_axis_tready`` fell counts as accepted. A reset of both domains
   clears this state, and the first beat after it starts a new sounding
   (*Torrevieja-CBF Specification*, section 7.4).

3 Report stream
===============

3.1 Beats
---------

The report stream is AXI4-Stream with full backpressure. ``m_axis_tdata``,
``m_axis_tvalid`` and ``m_axis_tlast`` come from registers and hold while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. ``m_axis_tvalid`` falls
without a transfer only when a compute reset starts. Bits 63:60 of every beat
give its type.

=====  ===============  ======================================================
Type   Beat             Contents
=====  ===============  ======================================================
0xA    Angle            60 bits of a group's angle record
0xB    Summary          Averages, group count, flags, codebook
0xC    Delta            Per-tone SNR deltas of three groups
=====  ===============  ======================================================

**Angle beats.** A group's 12 quantized angles form one record, packed from bit
0 upwards in the order below. The record of codebooks 0 and 1 fits one beat in
bits 59:0. The record of codebooks 2 and 3 takes two beats, with record bits
59:0 in the first and record bits 71:60 or 95:60 from bit 0 of the second.
Unused bits are 0. The bit positions in the record are as follows.

======  ==========  ==========  ==========  ==========
Angle   CB 0 (2,4)  CB 1 (4,6)  CB 2 (5,7)  CB 3 (7,9)
======  ==========  ==========  ==========  ==========
phi11   3:0         5:0         6:0         8:0
phi21   7:4         11:6        13:7        17:9
phi31   11:8        17:12       20:14       26:18
psi21   13:12       21:18       25:21       33:27
psi31   15:14       25:22       30:26       40:34
psi41   17:16       29:26       35:31       47:41
phi22   21:18       35:30       42:36       56:48
phi32   25:22       41:36       49:43       65:57
psi32   27:26       45:42       54:50       72:66
psi42   29:28       49:46       59:55       79:73
phi33   33:30       55:50       66:60       88:80
psi43   35:34       59:56       71:67       95:89
======  ==========  ==========  ==========  ==========

Note that in codebook 3 the angle phi32 straddles the two beats. Its bits 2:0
are bits 59:57 of the first beat and its bits 8:3 are bits 5:0 of the second.

**Summary beat.** One summary beat follows the angle records of a sounding.

=====  ===============================================================
Bits   Field
=====  ===============================================================
7:0    Average SNR code of stream 0 (strongest)
15:8   Average SNR code of stream 1
23:16  Average SNR code of stream 2
31:24  Average SNR code of stream 3
41:32  Group count, 0 to 512
42     Overflow
43     Partial
44     Reset (0 in a sounding's summary)
46:45  Codebook
59:47  0
63:60  0xB
=====  ===============================================================

**Delta beats.** Each delta beat carries three groups in order, group j of the
beat in bits [16j +: 16] and the 4-bit delta of stream k at [4k +: 4] of that
field. Fields of missing groups in the last beat are 0, and bits 59:48 are 0.

**Reset summary beat.** After every compute reset the first beat sent is a
summary beat with bit 44 set, all other fields 0 and ``m_axis_tlast`` high,
which is 0xB000_1000_0000_0000.

3.2 Order
---------

Reports leave in the order of their soundings, one packet each. A report of n
groups with b angle beats per group is made of the beats below, with
``m_axis_tlast`` on the last one.

1. The n angle records in group order, n x b beats.
2. The summary beat.
3. The delta beats, ceil(n / 3) of them, in group order.

Angle records leave as their groups finish, which can be before the sounding
has ended. The summary beat follows the sounding's last beat.

A sounding with no groups gives the summary beat alone, with ``m_axis_tlast``.
A packet that ends with the reset summary beat holds the fragment of a report
cut off by a compute reset, or nothing before the reset beat. The MAC must
discard that whole packet.

4 Registers
===========

4.1 Access
----------

The registers sit on an AHB-Lite slave in the hclk domain with no wait states
and an OKAY response to every transfer. A transfer is taken in the address
phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. The
register is selected by ``ahb_haddr[11:2]``. A write with ``ahb_hsize`` other
than 2 (32 bits) is ignored, and a read returns the whole register for any
size. Reads of unmapped addresses return 0, and writes to them or to read-only
registers are ignored. A read that directly follows a write to the same
register returns the new value.

4.2 Register map
----------------

The register map is given below.

======  ============  ======  ============  ====================================
Offset  Name          Access  Reset         Description
======  ============  ======  ============  ====================================
0x000   ID            RO      0x43424631    Block identifier
0x004   CONFIG        RW      0x00000000    Codebook and SNR offset
0x008   STATUS        RO      0x00000001    Configuration transfer pending
0x00C   IRQ_STATUS    RW1C    0x00000000    Interrupt events
0x010   IRQ_ENABLE    RW      0x00000000    Interrupt enables
======  ============  ======  ============  ====================================

STATUS reads 1 after either reset until the automatic configuration transfer has
completed. The fields of CONFIG are as follows.

=====  ==========  ===========================================================
Bits   Field       Description
=====  ==========  ===========================================================
1:0    codebook    0: (2,4), 1: (4,6), 2: (5,7), 3: (7,9) as (b_psi, b_phi)
25:16  offset      SNR offset, two's complement, 0.25 dB steps
=====  ==========  ===========================================================

The fields of STATUS are as follows.

=====  ==========  ===========================================================
Bits   Field       Description
=====  ==========  ===========================================================
0      pending     A configuration transfer to the compute domain is waiting
                   or in progress
=====  ==========  ===========================================================

IRQ_STATUS and IRQ_ENABLE share the bit assignment below, which holds from
release 2.2 on. A bit of IRQ_STATUS is set by its event and cleared by writing
1 to it.

=====  ==============  ========================================================
Bit    Event           Set when
=====  ==============  ========================================================
0      done            The MAC accepts the last beat (``m_axis_tlast``) of a
                       sounding's report
1      overflow        The MAC accepts the last beat of a report whose summary
                       beat has its overflow flag set
2      partial         The MAC accepts the last beat of a report whose summary
                       beat has its partial flag set
3      reset seen      The MAC accepts the reset summary beat
=====  ==============  ========================================================

A sounding with no groups raises its events at its summary beat, which is its
last beat. The reset summary beat sets only bit 3, and a report cut by a compute
reset sets none of bits 0 to 2. ``irq`` is a register that is high when any bit
is set in both IRQ_STATUS and IRQ_ENABLE. It follows a change of either one
hclk cycle later.

Bits that no table names read 0, and writes to them are ignored.

Releases 1.0 to 2.1 set bits 0 to 2 when the MAC accepts the summary beat,
before the delta beats of the same report have left. There, a compute reset in
the delta beats cuts a report for which done has already been raised.

4.3 Configuration transfer
--------------------------

CONFIG is the staging copy. A CONFIG write, and the end of either reset, send
the whole staging copy to the compute domain by request and acknowledge.
STATUS bit 0 is high from the write until the copy has arrived and the
handshake has completed. A sounding uses the configuration present in the
compute domain at its first accepted beat, so firmware must wait for STATUS
bit 0 to be 0 before the first beat of a sounding that is to use a new value.

A reset of either domain marks the compute copy invalid, and ``s_axis_tready``
stays low until the staging copy re-sent after the reset has arrived. After a fabric
reset that copy holds the reset value 0. The configuration in use in the
compute domain is therefore the value that CONFIG reads whenever STATUS bit 0
is 0, after a reset of either domain as well. A sounding whose first beat was
accepted before the reset keeps the configuration that it captured.

5 Where requests meet
=====================

The outcome of every case in which two requests meet on one address or resource
is given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A write and a read of the same Gram SRAM pair in one cycle
     - The write is served. The read, a prefetch of the ring head, is issued
       in the first cycle without a write to that pair. A read of one pair
       and a write of the other are served in the same cycle. No record is
       lost or repeated.
   * - The tile writer and a feedback access (tile read, SNR write, delta read)
       on one tile bank in one cycle
     - The tile writer is served. The feedback access is not granted and
       retries in the next cycle.
   * - Register-file ports, the angle unit and the rotation lanes
     - They never meet. The schedule that the engine derives at elaboration
       (*Torrevieja-CBF Specification*, section 5) gives each demand its own
       cycle. The sweep sequencer and the angle unit assert it.
   * - A CONFIG write during a sounding
     - The sounding keeps the configuration that it captured. The write takes
       effect for the first sounding whose first beat is accepted after the
       transfer has arrived.
   * - A CONFIG write while STATUS bit 0 is 1
     - CONFIG takes the new value at once. The transfer in progress completes
       with the value it started with, and another transfer with the latest
       value follows. STATUS bit 0 stays 1 until that one completes. Only the
       last value written is sure to reach the compute domain.
   * - A compute reset while the delta beats of a report are outstanding
     - The report is cut and raises no done, overflow or partial event. The
       reset summary beat raises reset seen (from release 2.2 on; earlier
       releases have raised done at the summary beat already).
   * - A report's last beat accepted at the first clk edge at which the
       synchronized compute reset is active
     - The MAC holds the complete report, but its events are cleared with the
       reset and are not raised. A last beat accepted one or more cycles
       before that edge raises its events, which are then delivered only if
       they have crossed to hclk before the reset (section 6).
   * - A write of 1 to an IRQ_STATUS bit whose data phase is the cycle in
       which its event arrives
     - The event wins and the bit stays set.
   * - A read of IRQ_STATUS whose data phase is the cycle in which an event
       arrives
     - The read returns the value before the event. The next read shows it.
   * - Several events while an event transfer is busy
     - They are collected in the compute domain and sent together with the
       next transfer. IRQ_STATUS records that an event occurred, not how often.
   * - An AHB access in the first hclk cycle after ``hresetn`` rises
     - It is accepted.
   * - A PHY beat offered in the first clk cycle after a compute reset ends
     - It waits, because ``s_axis_tready`` stays low until the configuration
       has arrived. It is then accepted as rule 6 of section 2.2 says.
   * - A PHY beat offered during a fabric reset, or after it before the
       re-sent configuration has arrived
     - It waits, because ``s_axis_tready`` is low. A sounding that it starts
       uses the reset configuration (0) unless a later CONFIG write has
       arrived in the compute domain by then.
   * - A CONFIG write while ``rst_n`` is low
     - It is accepted into CONFIG and is part of the copy sent after the reset.

6 Resets and transfers
======================

The behaviour of each reset is specified in *Torrevieja-CBF Specification*,
section 7, with the minimum lengths in section 7.5. What a reset does to a
transfer in progress at each interface is summarized below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Interface
     - Compute reset alone
     - Fabric reset alone
     - Both resets
   * - PHY stream
     - ``s_axis_tready`` is low from the first clk edge with the reset active
       until the configuration has arrived. The rest of an interrupted sounding
       is dropped up to its ``s_axis_tlast``.
     - ``s_axis_tready`` is low from at most 5 clk cycles after ``hresetn``
       falls until the re-sent configuration has arrived. Nothing is dropped,
       and a sounding in progress keeps its captured configuration.
     - As for the compute reset, except that nothing is dropped after it. The
       PHY must be reset as well.
   * - MAC stream
     - ``m_axis_tvalid`` is low from the first clk edge with the reset active,
       and a beat not yet accepted is withdrawn. The report in progress is
       lost. The reset summary beat is the first beat afterwards.
     - No effect.
     - As for the compute reset.
   * - AHB
     - No effect. Accesses continue.
     - Registers return to their reset values. Accesses while ``hresetn`` is
       low are ignored and read 0. ``ahb_hreadyout`` stays 1.
     - As for the fabric reset.
   * - Configuration crossing
     - Both ends are cleared. The compute copy is invalid until the staging
       copy, re-sent after the reset, arrives.
     - Both ends are cleared. The compute copy is invalid until the re-sent
       staging copy (value 0) arrives.
     - Both ends are cleared and the copy is re-sent.
   * - Event crossing
     - Events not yet delivered are dropped. From release 2.2 on that takes
       the done, overflow and partial events of a report whose last beat was
       accepted shortly before the reset, as well as those of a report that
       the reset cuts, which are never raised.
     - The reset takes effect at the clk edge that clears the clk ends, at
       most 4 clk cycles after ``hresetn`` falls. The transfer in flight at
       that edge is lost. Events collected in clk and not yet sent at that
       edge, and events raised after it, are kept and delivered after the
       reset.
     - Everything is cleared.
