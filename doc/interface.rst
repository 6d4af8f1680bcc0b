=====================================
Samarium-SPC Interface
=====================================

.. sectnum::

Ports
=====

The ports are listed below by interface. Directions are from the block.
Every port is synchronous to the clock named, except the resets.

=====================  =====  ======  ============  ================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ================================
``clk``                in     1                     Core clock, 12.0 ns
``rst_n``              in     1                     Core reset, asynchronous, low
``s_axi_aclk``         in     1                     Control-port clock, 24.0 ns
``s_axi_aresetn``      in     1                     Control-port reset, asynchronous,
                                                    low
``scan_en``            in     1       ``clk``       Scan shift enable
``scan_mode``          in     1       static        Test mode
``scan_in``            in     8       ``clk``       Scan chain inputs
``scan_out``           out    8       ``clk``       Scan chain outputs
``in_valid``           in     1       ``clk``       Input beat valid
``in_header``          in     1       ``clk``       Input beat is a header
``in_data``            in     64      ``clk``       Input header or two pixels
``out_valid``          out    1       ``clk``       Output beat valid
``out_header``         out    1       ``clk``       Output beat is a header
``out_data``           out    64      ``clk``       Output header or two pixels
``s_axi_awvalid``      in     1       aclk          Write address valid
``s_axi_awready``      out    1       aclk          Write address ready
``s_axi_awaddr``       in     12      aclk          Write byte address
``s_axi_wvalid``       in     1       aclk          Write data valid
``s_axi_wready``       out    1       aclk          Write data ready
``s_axi_wdata``        in     32      aclk          Write data
``s_axi_wstrb``        in     4       aclk          Write byte strobes
``s_axi_bvalid``       out    1       aclk          Write response valid
``s_axi_bready``       in     1       aclk          Write response ready
``s_axi_bresp``        out    2       aclk          Write response
``s_axi_arvalid``      in     1       aclk          Read address valid
``s_axi_arready``      out    1       aclk          Read address ready
``s_axi_araddr``       in     12      aclk          Read byte address
``s_axi_rvalid``       out    1       aclk          Read data valid
``s_axi_rready``       in     1       aclk          Read data ready
``s_axi_rdata``        out    32      aclk          Read data
``s_axi_rresp``        out    2       aclk          Read response
=====================  =====  ======  ============  ================================

AWPROT and ARPROT are not used and have no ports. The streams are described
in the specification, sections 2 to 4.

Control Port
============

The slave takes one transfer at a time. It accepts a write when the write
address and write data are both valid, and a read when the read address is
valid, and raises the matching ready for one cycle. When a write and a read
are both presented to an idle slave in the same cycle, the write is taken
first and the read follows when the write response has been accepted. A read
therefore always returns the value after every earlier accepted write.

Addresses are byte addresses, and bits 1:0 are ignored. Register writes
honour ``s_axi_wstrb`` byte by byte. The response to each kind of access is
listed below.

============================================================  ==========  ==========
Address                                                       Read        Write
============================================================  ==========  ==========
CONTROL, STATUS, OFFSET[s], RATE[s]                           OKAY        OKAY
ID, LINES_IN, LINES_OUT, SATURATIONS, CORE_RESETS, EXPONENTS  OKAY        SLVERR
TABLE                                                         OKAY        OKAY
Unmapped (0x020 to 0x0FC, 0x180 to 0x7FC)                     SLVERR      SLVERR
============================================================  ==========  ==========

An access answered with SLVERR has no effect, and a read answered with
SLVERR returns zero. A TABLE access also ends in SLVERR in the reset cases
of section 4. No other response (EXOKAY, DECERR) is given. A control-port
reset abandons the transfer under way without a response, and an abandoned
write of STATUS or TABLE may or may not take effect.

Registers
=========

The registers are listed below. Reset values apply at a control-port reset
for registers of the control-port domain and at a core reset for those of the
core domain.

=============  ===========  ======  =====  ===========  =============================
Address        Name         Access  Reset  Domain       Contents
=============  ===========  ======  =====  ===========  =============================
0x000          ID           RO      -      constant     0x53504302
0x004          CONTROL      RW      0      control      Bit 0 ENABLE
0x008          STATUS       W1C/RO  0      core         Sticky bits and state, below
0x00C          LINES_IN     RO      0      core         Headers received
0x010          LINES_OUT    RO      0      core         Merged lines sent
0x014          SATURATIONS  RO      0      core         Pairs with a saturated sum
0x018          CORE_RESETS  RO      0      control      Core resets seen
0x01C          EXPONENTS    RO      0      core         E of bin b in bits 4b+3:4b
0x100 + 8s     OFFSET[s]    RW      0      control      Motion offset a[s], s = 0..15
0x104 + 8s     RATE[s]      RW      0      control      Motion rate b[s], signed
0x800 - 0xFFC  TABLE        RW      -      core (RT)    Residual table word
                                                        ``address[10:2]``
=============  ===========  ======  =====  ===========  =============================

The counters are 32 bits wide and wrap. Bits that the tables do not name
read as zero and ignore writes. The STATUS bits are listed below.

=====  ==========  ======  ==================================================
Bit    Name        Access  Set when
=====  ==========  ======  ==================================================
0      BROKEN      W1C     A line is broken (gap or early header)
1      OVERPASS    W1C     A line of pass 16 or more is dropped
2      SATURATED   W1C     A merge sum saturates
3      STRAY       W1C     A pixel beat arrives outside a line
8      CORE_RESET  RO      The core is in reset (as seen by the control port)
9      ACTIVE      RO      The current group was enabled at its first header
                               (cleared by a core reset or an ignored group)
=====  ==========  ======  ==================================================

A write of one to a sticky bit clears it in the first core cycle of the
control-port cycle that writes it. When an event sets a bit in that core cycle
or later, the bit stays set. BROKEN, OVERPASS, STRAY, ACTIVE and LINES_IN
follow the beat at the west pins that causes them within two ``clk`` cycles,
and LINES_OUT counts a merged line at the ``clk`` edge that ends its output
header.

Requests That Meet
==================

The outcome of every pair of requests that can meet on one register or
resource is given below.

==============================================  ===================================
Requests                                        Outcome
==============================================  ===================================
Write and read of one register, same cycle      Write first, read returns the new
                                                value
Write of OFFSET, RATE or CONTROL and a header   The write takes effect at the
that captures it                                first ``s_axi_aclk`` edge after its
                                                handshake. A header sampled at the
                                                west pins at that ``clk`` edge or
                                                earlier captures the old value,
                                                and a later header the new one
CONTROL.ENABLE changed inside a group           No effect until the next group's
                                                first header
TABLE write against the prefetch of one word    The write waits for a cycle
                                                without a prefetch read, so a line
                                                uses the old or the new word
TABLE write and TABLE read, same cycle          Write first
TABLE access while the core is in reset         SLVERR, no effect, read data zero
TABLE access pending when the core reset        SLVERR; an interrupted write may or
asserts                                         may not have been applied. The
                                                control port sees the reset at its
                                                first edge after the fall, so an
                                                access that the core finished
                                                before the reset and that responds
                                                at that edge gets OKAY and is
                                                applied
TABLE access in the first cycle after a core    OKAY and applied, or SLVERR and not
reset ends                                      applied, as the control port sees the
                                                release one or two of its edges later
Control-port reset with a TABLE access pending  The access is abandoned with no
                                                response, as for any transfer
Unmapped access and TABLE access, same cycle    Write first, and each access gets
                                                the response it would get alone
Core reset with an unmapped access pending      SLVERR with no effect and read data
                                                zero
Unmapped access after a core reset              SLVERR with no effect and read data
                                                zero, in the first cycle after the
                                                release as in any other
Control-port reset, unmapped access pending     The access is abandoned with no
                                                response, as for any transfer
Unmapped access after a control-port reset      An access presented in the first
                                                cycle after the release waits until
                                                the slave leaves reset, and then
                                                gets SLVERR with no effect and read
                                                data zero
STATUS clear and an event on that bit, same     Bit stays set
cycle
Core reset and a header, same cycle             The header is ignored
==============================================  ===================================
