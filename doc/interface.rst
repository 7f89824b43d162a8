.. ============================================================================
.. interface.rst
.. Ports, registers and access rules of nleq
.. ============================================================================

=========================
Sheepberry-NLEQ Interface
=========================

1. Ports
========

The block has the ports below. Every link and AXI4-Lite input is captured in
a register, and every output comes from a register.

1.1 Clocks, resets and test
---------------------------

=========  ===  =====  =====================================
Port       Dir  Width  Description
=========  ===  =====  =====================================
clk        in   1      Core clock
axi_clk    in   1      AXI4-Lite clock, clk divided by 2,
                       rising edges aligned with clk
rst_n      in   1      Core reset, active low
axi_rst_n  in   1      AXI4-Lite reset, active low
test_mode  in   1      1 in scan modes: resets bypass their
                       synchronizers
scan_en    in   1      Scan shift enable, also the clock
                       gates' test enable
scan_in    in   8      Scan chain inputs
scan_out   out  8      Scan chain outputs (low in functional
                       mode before stitching)
=========  ===  =====  =====================================

1.2 Symbol input link (clk)
---------------------------

==========  ===  =====  ==================================
Port        Dir  Width  Description
==========  ===  =====  ==================================
in_valid    in   1      Symbol valid
in_ready    out  1      Symbol accepted when both are high
in_i, in_q  in   10     Sample, two's complement
in_term     in   7      Terminal, read with in_sob
in_sob      in   1      First symbol of a burst
in_eob      in   1      Last symbol of a burst
==========  ===  =====  ==================================

1.3 Equalized output link (clk)
-------------------------------

============  ===  =====  ======================================
Port          Dir  Width  Description
============  ===  =====  ======================================
out_valid     out  1      Symbol valid
out_ready     in   1      Symbol taken when both are high
out_i, out_q  out  12     Equalized sample y, two's complement,
                          1.0 = 1024
out_term      out  7      Terminal of the burst, on every symbol
out_sob       out  1      First symbol of a burst
out_eob       out  1      Last symbol of a burst
============  ===  =====  ======================================

1.4 AXI4-Lite slave (axi_clk)
-----------------------------

The slave follows AXI4-Lite without AxPROT. Addresses are byte addresses;
bits 1:0 are ignored.

=======================  ======  =====  ========================
Port                     Dir     Width  Description
=======================  ======  =====  ========================
s_axi_awvalid, _awready  in/out  1      Write address handshake
s_axi_awaddr             in      14     Write address
s_axi_wvalid, _wready    in/out  1      Write data handshake
s_axi_wdata              in      32     Write data
s_axi_wstrb              in      4      Byte strobes
s_axi_bvalid, _bready    out/in  1      Write response handshake
s_axi_bresp              out     2      OKAY (0) or SLVERR (2)
s_axi_arvalid, _arready  in/out  1      Read address handshake
s_axi_araddr             in      14     Read address
s_axi_rvalid, _rready    out/in  1      Read data handshake
s_axi_rdata              out     32     Read data
s_axi_rresp              out     2      OKAY (0) or SLVERR (2)
=======================  ======  =====  ========================

Write address and write data may arrive in either order or together. The
slave can take the next access before the previous response has been
accepted. It serves accesses one at a time, in the order in which they are
taken, and answers each when it has been served. A write counts as taken when
both its address and its data have been, and a write and a read taken on one
edge are served write first. ``s_axi_rdata``,
``s_axi_rresp`` and ``s_axi_bresp`` change only while an access is taken and
not yet answered, and hold their values from the acceptance of a response
until the next access is taken.

2. Registers
============

The register map is listed below. Unlisted addresses below 0x2000 read zero
and ignore writes, with response OKAY. Writes honour the byte strobes.

=======  ===========  ====  ==========  =======================================
Offset   Name         Type  Reset       Fields
=======  ===========  ====  ==========  =======================================
0x0000   ID           RO    0x4E4C00NN  [7:0] CUBIC_TERMS, [31:8] 0x4E4C00
0x0004   CTRL         RW    0           [1:0] ADAPT (0 pilots and decisions,
                                        1 pilots only, 2 or 3 off)
0x0008   PILOT_LEN    RW    0           [6:0] pilot symbols per burst. A value
                                        above 64 is stored as 64
0x0010   PILOT_PAT0   RW    0           Pilot pattern bits 31:0
0x0014   PILOT_PAT1   RW    0           Pilot pattern bits 63:32
0x0018   PILOT_PAT2   RW    0           Pilot pattern bits 95:64
0x001C   PILOT_PAT3   RW    0           Pilot pattern bits 127:96
0x0020   RADIUS16     RW    0           [11:0] R1, [27:16] R2 of 16APSK
0x0024   RADIUS32A    RW    0           [11:0] R1, [27:16] R2 of 32APSK
0x0028   RADIUS32B    RW    0           [11:0] R3 of 32APSK
0x0030   STATUS       RO    0x2         [0] core in reset (1 while rst_n is
                                        asserted inside the block, when STATUS
                                        reads 0x3), [1] idle:
                                        no symbol stored, in the loop or in
                                        the output FIFO, and no set held
0x0034   BURSTS       RO    0           [15:0] bursts sent (out_eob
                                        transfers), wrapping
0x0038   ERRORS       RO    0           [7:0] early_starts, [15:8] overlength,
                                        [23:16] orphans; each stops at 255
0x2000   KERNEL       RW    SRAM        Window: terminal t, word w at
                                        0x2000 + 64 t + 4 w
=======  ===========  ====  ==========  =======================================

STATUS, BURSTS and ERRORS are kept in the ``clk`` domain and are reset by
``rst_n``; every other register is reset by ``axi_rst_n``. Register fields not
listed read zero. Reserved bits of RW registers are not stored.

3. Where Requests Meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

======================================  ======================================
Requests                                Outcome
======================================  ======================================
Window access and a set load or         The load or write-back has the bank
write-back on one bank                  port; the window access waits for a
                                        free cycle. Both complete
Window write to a terminal whose set    Held until that set's write-back is
is held                                 complete, then applied and answered.
                                        The slave serves no other access
                                        meanwhile, STATUS reads included. The
                                        next burst of the terminal is set up
                                        only after the write is applied
Window read of a terminal whose set     Returns the SRAM word, without the
is held                                 updates since the load
Register write to ADAPT, PILOT_*,       Applies to bursts set up after the
RADIUS* during traffic                  write; a burst already set up keeps
                                        its copy to its last update
Window access while the core reset is   SLVERR, no effect on the SRAM. A
asserted, or pending when it asserts    write pending when it asserts ends
                                        either with OKAY and the write
                                        applied, or with SLVERR and no
                                        effect. Unused window words answer
                                        SLVERR too
Window write pending when axi_rst_n     Applied completely or not at all
asserts                                 (free); no response
Register access while the core reset    Completes normally; STATUS, BURSTS
is asserted                             and ERRORS read their reset values
Access in the first cycle after a       Taken normally. The core reset ends
reset ends                              inside the block on the third clk
                                        edge after rst_n rises. A window read
                                        offered alone to an idle slave ends
                                        with SLVERR when its address is taken
                                        on or before the fourth rising clk
                                        edge after rst_n rises, and with OKAY
                                        from the fifth edge on. An access
                                        taken behind another is judged when
                                        it is served
Read and write offered together         Write first
while idle
Two window writes to one word           Applied in the order of their
                                        responses
======================================  ======================================

4. Reset Lengths
================

Either reset must be held low for at least 8 ``clk`` cycles (4 ``axi_clk``
cycles). Each reset alone, and both together, have the effects stated in the
specification, section 8.2.
