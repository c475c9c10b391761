Lacquer-PMI interface
=====================

This page gives what is seen at the ports and registers of Lacquer-PMI, enough to verify the block
from. The arithmetic behind the reports is in the specification (Lacquer-PMI specification).

Ports
-----

Every port is driven by BUFx2_ASAP7_75t_L and loaded with 4 fF. Outputs come from flops, through at
most the AND with the synchronized reset.

===============  =====  =====  =========  =================================================================
port             dir    bits   clock      meaning
===============  =====  =====  =========  =================================================================
clk              in     1                 core clock, 900 MHz
rst_n            in     1      async      clk-domain reset, active low, at least 8 clk cycles
pclk             in     1                 APB clock, 100 MHz, asynchronous to clk
presetn          in     1      async      pclk-domain reset, active low, at least 8 pclk cycles
est_valid        in     1      clk        estimate beat offered
est_ready        out    1      clk        estimate beat taken when est_valid and est_ready are high
est_data         in     128    clk        four antennas, antenna i in [32i+31:32i] (Q high, I low)
est_last         in     1      clk        last beat of a subband
rpt_valid        out    1      clk        report word offered
rpt_ready        in     1      clk        report word taken when rpt_valid and rpt_ready are high
rpt_data         out    64     clk        report word
rpt_last         out    1      clk        last word of a report
apb_addr         in     12     pclk       byte address
apb_sel          in     1      pclk       PSEL
apb_enable       in     1      pclk       PENABLE
apb_write        in     1      pclk       PWRITE
apb_wdata        in     32     pclk       PWDATA
apb_rdata        out    32     pclk       PRDATA, valid with apb_ready in a read
apb_ready        out    1      pclk       PREADY
apb_slverr       out    1      pclk       PSLVERR, valid with apb_ready
apb_irq          out    1      pclk       interrupt, level, high while an enabled event is set
test_mode        in     1      static     1 in scan test, 0 in functional mode
scan_en          in     1      clk/pclk   scan shift enable
scan_in          in     17     clk/pclk   chain inputs, chain 16 in the pclk domain
scan_out         out    17     clk/pclk   chain outputs, held low while test_mode is 0
===============  =====  =====  =========  =================================================================

Estimate stream
~~~~~~~~~~~~~~~

A beat is taken at a rising edge of clk with est_valid and est_ready high. est_data and est_last must
be stable while est_valid is high and est_ready low. The block may lower est_ready in any cycle, for
example while the RE buffer waits for a set swap, and never takes a beat while the clk domain is in
reset, or in the first cycles after it until the synchronizer releases it. After a clk reset it also
waits for a COMMIT (section Configuration and enable). A subband is S elements of P beats in port
order, and est_last marks its last beat. When est_last comes early, or is missing on beat P·S − 1,
the beats are taken and dropped up to and including the next est_last, no report is sent for them
and FRAME_ERROR is set.

Report stream
~~~~~~~~~~~~~

A report is two words, W0 then W1, and rpt_last is high with W1. A word is taken at a rising edge with
rpt_valid and rpt_ready high. rpt_ready goes straight to the load enable of the output register and
its skid register, so with rpt_ready held high the block can send a word every cycle, and a word is
never offered twice. rpt_valid falls in the cycle rst_n is asserted, and a report not yet completely
taken is lost.

==========  ==========  ================================================================
word        bits        field
==========  ==========  ================================================================
W0          [7:0]       report sequence number, counting reports from 0 after a clk reset (a
                        discarded subband takes no number)
W0          [10:8]      rank ν, 1 to 4
W0          [11]        the subband's G saturated
W0          [15:12]     gsh, the normalization shift of the subband
W0          [30:16]     capacity Cν of the reported rank, 8 fraction bits
W0          [63:31]     0
W1          [4:0]       i1,1
W1          [7:5]       0
W1          [10:8]      i1,2
W1          [11]        0
W1          [13:12]     i1,3
W1          [15:14]     0
W1          [17:16]     i1,4,1
W1          [19:18]     i1,4,2 (0 when Ng = 2)
W1          [21:20]     i1,4,3 (0 when Ng = 2)
W1          [23:22]     0
W1          [25:24]     i2
W1          [31:26]     0
W1          [35:32]     candidate column of layer 2 (0 for rank 1)
W1          [39:36]     candidate column of layer 3 (0 for ranks 1 and 2)
W1          [43:40]     candidate column of layer 4 (0 for ranks 1 to 3)
W1          [63:44]     0
==========  ==========  ================================================================

APB
---

The APB slave follows AMBA APB (PREADY and PSLVERR, no PPROT or PSTRB). Every access takes one wait
state at most: apb_ready is high in the access phase (the second cycle of the transfer), and apb_rdata
and apb_slverr are valid with it. Addresses are byte addresses of 32-bit words. An access to an
address not in the table, a write to a read-only register and the writes named below complete with
apb_slverr and change nothing. A read with apb_slverr returns 0.

=======  ===============  ======  ============  ======================================================
offset   register         access  reset         contents
=======  ===============  ======  ============  ======================================================
0x000    ID               RO      0x4C50_4D01   block identifier
0x004    CTRL             RW      0x0000_0000   [0] ENABLE
0x008    CONFIG           RW      0x0408_0224   [2:0] Ng (2 or 4), [7:4] N1 (2, 4 or 8), [9:8] N2 (1 or 2),
                                                [19:16] S (1 to 14), [26:24] rank limit (1 to 4)
0x00C    RHO              RW      0x001A_4000   [15:0] ρm, [21:16] ρe
0x010    COMMIT           WO                    write 1 in bit 0 to copy CONFIG and RHO to the clk side
0x014    STATUS           RO      0x0000_0000   [0] COMMIT_BUSY, [1] CLK_IN_RESET, [2] ENGINE_ENABLED
0x018    EVENTS           W1C     0x0000_0000   [0] CLK_RESET, [1] OVERFLOW, [2] FRAME_ERROR, [3] REPORT
0x01C    IRQ_ENABLE       RW      0x0000_0000   one bit for each EVENTS bit
0x020    SUBBAND_CYCLES   RO      0x0000_0000   [15:0] clk cycles between the first words of the last two
                                                reports
0x024    LAYER_CYCLES     WC      0x0000_0000   [7:0] longest layer update latency since the clk domain's
                                                reset or the last write
0x028    REPORT_COUNT     RO      0x0000_0000   [15:0] reports sent since the clk domain left reset
=======  ===============  ======  ============  ======================================================

The access codes are:

- RO: read only.
- RW: read and write.
- WO: write only. A read returns 0 and completes without error.
- W1C: a write of 1 to a bit clears it, and a write of 0 leaves it.
- WC: a write of any value clears the register, and a read leaves it.

Bits that the contents column does not name are reserved. They read as 0, and a write ignores them.
No register has a field in bits 23, 28, 29 or 31, and ID is 0 there, so apb_rdata is 0 in those bits
in every read. No writable register has a field in bits 22, 23 or 27 to 31, so apb_wdata is not used
in those bits.

CONFIG's reset value is the full-load configuration: Ng = 4, N1 = 2, N2 = 2, S = 8, rank limit 4.
The clk-side configuration has the same defaults, with ρ from RHO's reset value.

Configuration and enable
~~~~~~~~~~~~~~~~~~~~~~~~

COMMIT copies CONFIG and RHO into a holding register and hands it to the clk domain by a handshake.
STATUS.COMMIT_BUSY is high from the write until the clk side has taken the copy. A COMMIT write
completes with apb_slverr, and nothing is copied, when COMMIT_BUSY is high, when CLK_IN_RESET is
high, or when CONFIG holds an unsupported configuration. A write to COMMIT with bit 0 clear does
nothing and completes without error. CONFIG and RHO can be written at any time. The clk side uses
the copy from the first beat of the next subband on, so a subband always runs with one whole
configuration.

After a clk reset, power-on included, the clk side takes no first beat of a subband until a COMMIT
written after that reset has reached it, even for the default configuration, and est_ready stays low
until then. Software sees the COMMIT arrive as COMMIT_BUSY falling. The software sequences after
each reset are given in the specification (Lacquer-PMI specification, section Reset and clock
domains).

ENABLE reaches the clk domain through a synchronizer. When it falls, the block finishes the subband
in progress and then takes no more beats. ENABLE belongs to the pclk domain, so rst_n alone leaves it
set. While CLK_IN_RESET is high, a write to CTRL with bit 0 set completes with apb_slverr and leaves
CTRL unchanged, whatever ENABLE holds. This includes a write of 1 to an ENABLE that is already 1. A
write with bit 0 clear always completes.

STATUS.CLK_IN_RESET is high while the clk domain's reset, synchronized to pclk, is asserted.
STATUS.ENGINE_ENABLED is ENABLE while the clk domain is out of reset (ENABLE and not CLK_IN_RESET).
It does not show whether the block is still finishing a subband, or whether a COMMIT has reached the
clk side since its reset.

Events
~~~~~~

EVENTS bits are set by the block and cleared by writing 1. apb_irq is high while any bit of
EVENTS & IRQ_ENABLE is set, from a flop.

===  ===========  ==================================================================================
bit  event        set when
===  ===========  ==================================================================================
0    CLK_RESET    the clk domain enters reset while the pclk domain is out of reset
1    OVERFLOW     a subband's G saturates
2    FRAME_ERROR  a discard starts, at an early est_last or at beat P·S − 1 when est_last is missing
                  there
3    REPORT       a report's last word is taken
===  ===========  ==================================================================================

A clk reset that begins while the pclk domain is in reset raises no CLK_RESET, so software commits
again after presetn before it sets ENABLE. FRAME_ERROR is set once for each discard, and a clear
written while the rest of the subband is being dropped leaves it clear.

OVERFLOW, FRAME_ERROR and REPORT cross from the clk domain together, at most once every 32 clk
cycles. An event waits at most 32 clk cycles for the crossing and shows in EVENTS at most 4 pclk
cycles after it, under 76 ns in all at 900 MHz and 100 MHz. An event raised before a write that
clears it can therefore show after that write, and it then stays set. An event raised in the same
pclk cycle as the write also stays set. CLK_RESET does not use that crossing.

Counters
~~~~~~~~

SUBBAND_CYCLES, LAYER_CYCLES and REPORT_COUNT are copied from the clk domain after each report by a
handshake, so a read returns the values as of a recent report and never a torn value. presetn alone
clears only the copies, and the next report brings back the clk-side values.

SUBBAND_CYCLES counts the clk cycles between the cycles in which the first words (W0) of the last two
reports were taken. It saturates at 65,535 and reads 0 until the second report after a clk reset.

A write of any value to LAYER_CYCLES clears the copy at once and the clk-side maximum when the clear
has crossed to the clk domain. A read leaves both.

Requests that meet
------------------

==========================================================  ===================================================
case                                                        outcome
==========================================================  ===================================================
beat offered while the RE buffer waits for a set swap       est_ready low, the beat waits
beat offered in the clk reset or in the synchronizer delay  est_ready low, the beat waits
first beat after a clk reset, before a COMMIT arrives       est_ready low, the beat waits
rest of a subband cut short by a clk reset                  beats dropped through est_last, FRAME_ERROR
est_last early or missing                                   beats dropped through est_last, FRAME_ERROR
report word while rpt_ready toggles every cycle             each word taken once, in order
rst_n asserted with a report word offered                   rpt_valid falls at once, the report is lost
COMMIT while a subband is accumulating                      takes effect at the next subband's first beat
COMMIT while COMMIT_BUSY                                    apb_slverr, nothing copied
COMMIT, or CTRL with bit 0 set, while CLK_IN_RESET is high  apb_slverr, no effect, even if ENABLE is already 1
rst_n alone during traffic                                  subband and report aborted, clk configuration to
                                                            defaults, CLK_RESET set, no spurious report,
                                                            ENABLE kept, no first beat until a COMMIT written
                                                            after the reset reaches the clk side
presetn alone during traffic                                registers and events to defaults, ENABLE low, the
                                                            subband in progress is reported, then no beats
rst_n begins while the pclk domain is in reset              no CLK_RESET
APB access in the first cycle after presetn is released     waits: apb_ready stays low until the synchronizer
                                                            releases the pclk domain
EVENTS write-1-to-clear in the cycle an event is raised     the event stays set
event raised in clk shortly before a write-1-to-clear       the event can show after the write and stay set
FRAME_ERROR cleared while a discarded subband is dropped    FRAME_ERROR stays clear
LAYER_CYCLES written while a report's copy is crossing      the copy can land after the write and show the
                                                            earlier maximum until the next report
two events of one kind before software clears the first     one bit, set
==========================================================  ===================================================
