.. ============================================================================
.. interface.rst
.. Ports, registers, commands and arithmetic of the slice
.. ============================================================================

=======================================
Sassolungo-CB interface specification
=======================================


1  Ports
========

The slice has one clock, one reset and four interfaces. The shader export
port takes one quad a clock, the AXI4 port reads and writes the L2 slice, the
register port configures eight render-target slots and issues commands, and
the scan port serves test. Every input lands on a flop and every output is
driven by a flop. The handshake outputs (``ex_ready``, ``reg_ack`` and every
AXI valid and ready) are each the AND of their flop and the synchronized
reset.

1.1  Clock, reset and scan
--------------------------

The clock, reset and scan ports are listed below.

=============  ===  =====  ====================================================
Port           Dir  Width  Description
=============  ===  =====  ====================================================
``clk``        in   1      clock, 943 ps in function mode, 10 ns in scan shift
``rst_n``      in   1      reset, active low, asynchronous assertion
``scan_en``    in   1      scan shift enable
``scan_mode``  in   1      scan mode, bypasses the reset synchronizer
``scan_in``    in   24     scan chain inputs
``scan_out``   out  24     scan chain outputs
=============  ===  =====  ====================================================

1.2  Shader export
------------------

The shader export ports are listed below. Pixel p of a quad lies at
x = 2 ``ex_quad_x`` + p[0] and y = 2 ``ex_quad_y`` + p[1].

================  ===  =====  =================================================
Port              Dir  Width  Description
================  ===  =====  =================================================
``ex_valid``      in   1      a quad is presented
``ex_ready``      out  1      the slice takes a quad in this clock
``ex_color``      in   512    FP32 RGBA, pixel p in bits [128p+127:128p], with
                              R in the low 32 bits and A in the high 32 bits
``ex_coverage``   in   64     pixel p in bits [16p+15:16p], bit s for sample s
``ex_quad_x``     in   14     quad column
``ex_quad_y``     in   14     quad row
``ex_target``     in   4      render-target slot, 0 to 7 valid
================  ===  =====  =================================================

1.3  Register port
------------------

The register port is listed below.

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
``reg_req``     in   1      request, held until acknowledged
``reg_write``   in   1      1 write, 0 read
``reg_addr``    in   12     byte address, bits [1:0] ignored
``reg_wdata``   in   32     write data
``reg_ack``     out  1      one-cycle acknowledge
``reg_rdata``   out  32     read data, valid with ``reg_ack``
==============  ===  =====  ==================================================

1.4  AXI4 master
----------------

The AXI4 port has 256-bit data, 40-bit addresses and 4-bit IDs. Its ports are
listed below, with the value of every field that the slice drives as a
constant.

==================  ===  =====  ================================================
Port                Dir  Width  Description
==================  ===  =====  ================================================
``axi_awvalid``     out  1
``axi_awready``     in   1
``axi_awid``        out  4      {requester, 0}
``axi_awaddr``      out  40     32-byte aligned
``axi_awlen``       out  8      0 or 1 (1 or 2 beats)
``axi_awsize``      out  3      ``3'b101`` (32 bytes)
``axi_awburst``     out  2      ``2'b01`` (INCR)
``axi_awlock``      out  1      0
``axi_awcache``     out  4      ``4'b0011``
``axi_awprot``      out  3      ``3'b000``
``axi_wvalid``      out  1
``axi_wready``      in   1
``axi_wdata``       out  256
``axi_wstrb``       out  32
``axi_wlast``       out  1
``axi_bvalid``      in   1
``axi_bready``      out  1      1 whenever the slice is out of reset
``axi_bid``         in   4
``axi_bresp``       in   2
``axi_arvalid``     out  1
``axi_arready``     in   1
``axi_arid``        out  4      {requester, buffer tag}
``axi_araddr``      out  40     32-byte aligned
``axi_arlen``       out  8      0 or 1 (1 or 2 beats)
``axi_arsize``      out  3      ``3'b101``
``axi_arburst``     out  2      ``2'b01``
``axi_arlock``      out  1      0
``axi_arcache``     out  4      ``4'b0011``
``axi_arprot``      out  3      ``3'b000``
``axi_rvalid``      in   1
``axi_rready``      out  1      1 whenever the slice is out of reset
``axi_rid``         in   4
``axi_rdata``       in   256
``axi_rresp``       in   2
``axi_rlast``       in   1
==================  ===  =====  ================================================


2  Protocols
============

2.1  Shader export
------------------

A quad is transferred at a rising edge at which ``ex_valid`` and ``ex_ready``
are both 1. ``ex_ready`` comes from a flop and changes only at clock edges.
The slice keeps no state for a quad that was not transferred, so ``ex_valid``
may fall without a transfer. When nothing stalls, the slice takes one quad a
clock without a gap. ``ex_ready`` is low while any register write is pending
(section 7.2), when the export stage's two-entry buffer is full because a
partition queue has no credit, and during reset.

Coverage bits of samples at or above the target's sample count are ignored. A
quad with ``ex_target`` of 8 to 15 is taken, dropped and counted (section 8).

2.2  Register port
------------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it samples ``reg_ack`` at 1.
``reg_ack`` is a one-cycle pulse, and ``reg_rdata`` is valid in that cycle
only. The master then drops ``reg_req`` for at least one cycle before its next
request. A read of an unmapped address returns 0. A write to an unmapped
address or to a read-only register is acknowledged and ignored. The
acknowledge of a per-target register write or a command waits for the
conditions in section 7.2.

If the clock in which ``reg_req`` rises is counted as clock 0, a read is
acknowledged in clock 6, and no request earlier. In the acknowledge of a
write, ``reg_rdata`` carries the value that the address read before the
write, which is 0 for a write-only or unmapped address.

2.3  AXI port
-------------

The slice is an AXI4 master with five internal requesters, which the ID
names.

=========  =======================  ==================================
Requester  Unit                     IDs
=========  =======================  ==================================
0          compression partition    ``4'b0000``
1 to 4     banks 0 to 3             {requester, tag}
=========  =======================  ==================================

Every address is 32-byte aligned, and a burst has one or two beats and
never crosses a 64-byte boundary. The slice makes three kinds of transfer:

* A color line, one burst of two beats with every strobe set. An RGBA16F
  fragment of one position takes two lines, each in its own burst.
* An FMask plane of one tile, four single-beat transfers (one per position)
  at consecutive addresses, with every strobe set.
* A CMask word, one beat with the strobes of its 8 bytes only. FAST_CLEAR
  writes up to four words in one beat, with the strobes of the target's
  words only.

Every requester writes with tag 0, so its writes complete in order. A bank's
reads use the tag of the fill buffer reserved for their data, and the
compression partition reads with tag 0. A bank has at most two reads
outstanding and the compression partition one. Each requester has at most
two write bursts without their B response. W beats follow the order of
their AW transfers and are never interleaved, and the order between an AW and
its W beats is free. Read data of different IDs may interleave beat by beat,
and R and B responses of different IDs may come in any order.

A read is issued only with room reserved for all its beats, so ``axi_rready``
and ``axi_bready`` are 1 whenever the slice is out of reset. Every AXI valid
is held until its ready, with a stable payload.


3  Registers
============

3.1  Global registers
---------------------

Registers are 32 bits wide at byte addresses. Reserved bits read as 0. The
global registers are listed below.

=======  ==================  ======  ============  ========================================
Address  Name                Access  Reset         Fields
=======  ==================  ======  ============  ========================================
0x000    ID                  RO      0x5CB0_0001   [31:0] identification
0x004    COMMAND             WO      0             [2:0] code, [6:4] target (section 4)
0x008    STATUS              RO      0             [0] busy, [1] bad_target, [2] axi_error
0x00C    STATUS_CLEAR        WO      0             [1] clear bad_target, [2] clear axi_error
0x010    ERR_ADDR_LO         RO      0             [31:0] address of the first AXI error
0x014    ERR_ADDR_HI         RO      0             [7:0] address bits [39:32]
0x018    BAD_TARGET_COUNT    RO      0             [31:0] dropped quads, saturating
0x020    QUAD_COUNT          RO      0             [31:0] accepted quads, wrapping
0x024    LAT_EXPORT_MAX      RO      0             [31:0] largest export-to-write latency
0x028    LAT_BANK_MAX        RO      0             [31:0] largest bank latency
0x02C    PERF_CLEAR          WO      0             any write clears 0x020 to 0x028
=======  ==================  ======  ============  ========================================

``busy`` is 1 while any quad or command is in flight. ``bad_target`` and
``axi_error`` are sticky until cleared through STATUS_CLEAR. ERR_ADDR holds
the AxADDR of the transaction that received the first error response (read or
write) since ``axi_error`` was last clear. Clearing ``axi_error`` leaves
ERR_ADDR as it is until the next error loads it. QUAD_COUNT counts quads
accepted with a valid target.

``busy`` covers the export stage, every accepted quad until its last write, a
command or register write in progress, and every transfer that the AXI port
holds or awaits. It does not cover a write-back that a bank has queued but
not yet passed to the AXI port, so memory is complete only after FLUSH or
INVALIDATE.

LAT_EXPORT_MAX is the largest number of cycles from a quad's capture at E0 to
a pixel's last macro write. LAT_BANK_MAX is the largest number of cycles from
the capture of an operation in a bank's input flop to its macro write, over
all banks. An operation that only pops its source color counts at the edge at
which it would have been written. LAT_EXPORT_MAX counts modulo 256, and the
bank latency of an operation saturates at 255. For a quad that hits every
cache with no contention they are at most 22 and 12.

3.2  Target registers
---------------------

Target t (0 to 7) has a block of 14 registers at 0x100 + 0x40 t. All are
read-write, reset to 0 and read back what was written. The block is listed
below.

======  ===============  =====================================================
Offset  Name             Fields
======  ===============  =====================================================
0x00    COLOR_BASE_LO    [31:6] color surface base bits [31:6]
0x04    COLOR_BASE_HI    [7:0] color surface base bits [39:32]
0x08    FMASK_BASE_LO    [31:9] FMask base bits [31:9]
0x0C    FMASK_BASE_HI    [7:0] FMask base bits [39:32]
0x10    CMASK_BASE_LO    [31:5] CMask base bits [31:5]
0x14    CMASK_BASE_HI    [7:0] CMask base bits [39:32]
0x18    SIZE             [11:0] width in tiles (pitch), [27:16] height in
                         tiles
0x1C    FORMAT           [1:0] format, [6:4] samples_log2, [9:8]
                         fragments_log2
0x20    BLEND            [0] enable, [5:1] source color factor, [10:6]
                         destination color factor, [13:11] color operation,
                         [18:14] source alpha factor, [23:19] destination
                         alpha factor, [26:24] alpha operation, [31:28] write
                         mask (bit 0 R to bit 3 A)
0x24    LOGIC_OP         [0] enable, [7:4] logic operation
0x28    CLEAR_LO         FP16 clear color, R [15:0], G [31:16]
0x2C    CLEAR_HI         FP16 clear color, B [15:0], A [31:16]
0x30    CONST_LO         FP16 blend constant, R [15:0], G [31:16]
0x34    CONST_HI         FP16 blend constant, B [15:0], A [31:16]
======  ===============  =====================================================

A color surface, its FMask and its CMask must lie below 2^40.

The format codes are 0 RGBA8 UNORM, 1 RGBA8 sRGB and 2 RGBA16F. Code 3 is
reserved and is treated as RGBA8 UNORM. ``samples_log2`` of 1 to 4 gives 2,
4, 8 or 16 samples and ``fragments_log2`` of 1 to 3 gives 2, 4 or 8
fragments, and ``fragments_log2`` must not exceed ``samples_log2``. Other
settings are outside this specification. A write mask of 0, the reset value,
writes no channel, so software must set it.


4  Commands
===========

A command is a write to COMMAND. It is acknowledged when it has completed,
that is when every memory write it caused has had its B response. Codes 0, 5,
6 and 7 are acknowledged with no effect. The target field is used by codes 3
and 4 only. The commands are listed below.

====  ==============  =========================================================
Code  Name            Effect
====  ==============  =========================================================
1     FLUSH           Every dirty line of every cache is written back and
                      stays valid and clean. Color lines are written whole,
                      with the clear color for unwritten pixels. FMask lines
                      write planes 0 to n-1 of the tile's plane count, and
                      CMask lines their word.
2     INVALIDATE      As FLUSH, then every line of every cache is invalid.
3     FAST_CLEAR      Every color line of the target is discarded in the
                      banks without write-back. The target's CMask lines
                      within the surface are kept, clean, with every tile
                      fast-cleared, and its FMask lines are kept, clean, as
                      zero lines. Lines outside the surface are discarded.
                      Zeros are written to the target's CMask words,
                      ceil(width x height / 16) of them, with strobes
                      limited to the target's words. A tile past the last
                      word written, drawn since the last FLUSH or
                      INVALIDATE, is left undefined in memory.
4     ELIMINATE       For every tile of the target whose CMask is
                      fast-cleared, the clear color packed to the format is
                      written to the fragment-0 lines of all four positions
                      (two lines each for RGBA16F), and its CMask becomes
                      ``4'b0100``. Every CMask word that changed, or whose
                      line was dirty, is written back, and its line stays
                      in the CMask cache, clean.
====  ==============  =========================================================

FAST_CLEAR clears the target's CMask in whole words, so the tiles that share
the last word with the surface are cleared too. ELIMINATE handles only the
tiles below width x height and leaves those tiles fast-cleared.

After FLUSH or INVALIDATE, memory holds the image that the quads taken so far
define, except the tiles that the FAST_CLEAR row leaves undefined. After FAST_CLEAR, every sample of the target reads as its clear color.
After ELIMINATE, no tile of the target is fast-cleared, and after a following
FLUSH or INVALIDATE its color surface is complete in memory. ELIMINATE is the
fast-clear eliminate of *Color and Depth Compression* (section Color block).


5  Arithmetic
=============

5.1  Export conversion
----------------------

The top converts each FP32 channel to FP16 as follows:

* A NaN becomes ``16'h7E00``.
* An FP32 denormal is taken as zero of its sign.
* The value is rounded to nearest even.
* A result too large for FP16 becomes infinity of its sign.
* A result whose magnitude, rounded to 11 significant bits with an unbounded
  exponent, is below 2^-14 becomes zero of its sign.

For an RGBA8 or sRGB target every channel is first clamped to [0, 1]. A NaN,
a negative value (including -0) and a denormal become +0, and a value of 1 or
more (including +infinity) becomes 1.0.

5.2  FP16 operations
--------------------

The banks compute in FP16. Every operation takes a denormal input as zero of
its sign, rounds to nearest even, flushes a tiny result to zero as in section
5.1, and returns ``16'h7E00`` for every NaN result. Infinity times zero and
infinity minus infinity are NaN. An exact zero sum is +0, unless both addends
are -0. MIN and MAX order -0 below +0 and return NaN if either input is NaN.
1 - x is an FP16 subtraction from 1.0.

5.3  Destination
----------------

The destination color Cd of an operation is read from its source fragment.
It is unpacked as follows:

* RGBA8 UNORM takes v / 255 rounded to FP16, from a table of 256 entries.
* sRGB takes decode(v / 255) for R, G and B and v / 255 for A, rounded to
  FP16 from tables of 256 entries, with decode(c) = c / 12.92 for
  c <= 0.04045 and ((c + 0.055) / 1.055)^2.4 above.
* RGBA16F takes the stored value.

A pixel of a fast-cleared tile, or one whose written bit is clear, reads as
the target's clear color packed to its format and unpacked again, so an RGBA8
clear color is quantized exactly as a written one. A fresh operation takes Cd
as zero in every channel.

5.4  Blend
----------

With blending enabled, each channel c is computed as op(Cs x Fs, Cd x Fd),
where each product is rounded and the sum is rounded once. R, G and B use the
color factors and operation, and A uses the alpha factors and operation. The
factors are listed below, for channel c of the source Cs, the destination Cd
and the blend constant K.

====  ====================  ===============================================
Code  Factor                Value
====  ====================  ===============================================
0     ZERO                  0
1     ONE                   1.0
2     SRC_COLOR             Cs[c]
3     INV_SRC_COLOR         1 - Cs[c]
4     SRC_ALPHA             Cs[A]
5     INV_SRC_ALPHA         1 - Cs[A]
6     DEST_ALPHA            Cd[A]
7     INV_DEST_ALPHA        1 - Cd[A]
8     DEST_COLOR            Cd[c]
9     INV_DEST_COLOR        1 - Cd[c]
10    SRC_ALPHA_SAT         min(Cs[A], 1 - Cd[A]) for R, G, B, and 1.0 for A
11    BLEND_FACTOR          K[c]
12    INV_BLEND_FACTOR      1 - K[c]
13+   (reserved)            0
====  ====================  ===============================================

The operations are listed below.

====  ==============  ===========================================
Code  Operation       Result
====  ==============  ===========================================
0     ADD             Cs x Fs + Cd x Fd
1     SUBTRACT        Cs x Fs - Cd x Fd
2     REV_SUBTRACT    Cd x Fd - Cs x Fs
3     MIN             min(Cs, Cd), without factors
4     MAX             max(Cs, Cd), without factors
5-7   (reserved)      as ADD
====  ==============  ===========================================

With neither blending nor a logic operation enabled, the result is Cs.

5.5  Logic operations
---------------------

A logic operation applies to RGBA8 UNORM targets only (format 0 or 3). When
it is enabled there, blending is ignored. For sRGB and RGBA16F targets the
enable is ignored. The operation works bit by bit on the source s, which is
the source color packed as UNORM8 (section 5.6), and the stored destination
byte d. The codes are listed below.

====  ===============  ============  ====  ===============  ============
Code  Name             Result        Code  Name             Result
====  ===============  ============  ====  ===============  ============
0     CLEAR            0             8     OR               s | d
1     SET              all ones      9     NOR              ~(s | d)
2     COPY             s             10    XOR              s ^ d
3     COPY_INVERTED    ~s            11    EQUIV            ~(s ^ d)
4     NOOP             d             12    AND_REVERSE      s & ~d
5     INVERT           ~d            13    AND_INVERTED     ~s & d
6     AND              s & d         14    OR_REVERSE       s | ~d
7     NAND             ~(s & d)      15    OR_INVERTED      ~s | d
====  ===============  ============  ====  ===============  ============

5.6  Pack and write mask
------------------------

The result is packed to the target format as follows:

* RGBA8 UNORM clamps to [0, 1], with NaN and -0 giving 0, and stores
  round(255 x) computed exactly with ties to even.
* sRGB encodes R, G and B by the table below and packs A as UNORM8.
* RGBA16F stores the FP16 value.

A channel whose write-mask bit is 0 keeps the destination's stored bits. For
an operation in place these are the bits already in the pixel. For a split
they are the bits of the source fragment, and for a fresh operation they are
zero.

5.7  sRGB encode
----------------

The sRGB encode maps an FP16 value h to an 8-bit code by a piecewise linear
table:

* A NaN, a negative value (including -0), zero or a denormal gives 0.
* A value of 1.0 or more (including +infinity) gives 255.
* Otherwise, with e = h[13:10] (1 to 14), segment = h[9:8] and
  step = h[7:4], the index {e, segment} (entries 4 to 59) selects a 12-bit
  base and a 5-bit slope, and the code is
  min(255, (base + slope x step) >> 4). h[3:0] is not used.

The 56 pairs of base and slope are written by the reference model's table
generator, into the RTL include and the model alike. The generator fits each
segment and checks that every FP16 value below 1.0 encodes within one code of
round(255 x encode(x)), with encode(x) = 12.92 x for x <= 0.0031308 and
1.055 x^(1/2.4) - 0.055 above, and it stops if any value misses.


6  Fragment compression
=======================

Each quad updates FMask, CMask and color memory as *Sassolungo-CB
specification* describes (sections Memory layouts and Fragment allocation). The memory image
after a FLUSH is defined by those rules and by section 5 above. Fragments,
pointers and the unknown code follow *Color and Depth Compression* (sections
Color compression scheme and Enhanced quality anti-aliasing (EQAA)).


7  Ordering
===========

7.1  Quads
----------

Quads take effect in the order in which they are accepted. The outcome seen
at the ports is that of the quads taken one at a time in that order, and
only their timing depends on how closely they follow each other.

7.2  Register writes and commands
---------------------------------

Every register write holds ``ex_ready`` low. ``ex_ready`` falls at the third
rising edge at which ``reg_req`` is sampled at 1, so quads can still be
accepted at the first three edges of a request, and they precede the write.
It rises again at the third edge after the one at which ``reg_ack`` is
sampled at 1, even if the next request has begun. A read does not hold
``ex_ready``.

A write to a target register waits until the export stage is empty and every
quad accepted before it, of every target, has had its last write. If the
write changes a base address, SIZE, FORMAT or a clear color, the target's
lines in the color, FMask and CMask caches are then written back and
invalidated, and the B response of every write-back queued in the slice is
awaited. The register and every partition's copy of it are then updated, and
the write is acknowledged. A write that leaves its register unchanged, or
that goes to BLEND, LOGIC_OP or a blend constant, writes nothing back. Every
quad accepted before the write uses the old value, including its
write-backs, and every quad accepted after the acknowledge uses the new
value.

A command waits until the export stage is empty and then enters the quad
stream behind every quad accepted before it. The compression partition
completes its own part and passes the command to every bank as its last
operation, and the command is acknowledged when all four banks have
completed it with their write-backs acknowledged.

A write to STATUS_CLEAR is acknowledged at once, and the clear takes effect
in the clock after the acknowledge. A write to PERF_CLEAR is acknowledged
once QUAD_COUNT and both latency maxima are 0. Any other global write is
acknowledged at once.

A read waits for nothing. It returns the value that the register held three
clocks before the clock in which ``reg_ack`` is 1.

7.3  Meetings
-------------

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

===================================  =============================================
Meeting                              Outcome
===================================  =============================================
two quads on one pixel               The later quad blends with the earlier one's
                                     result, at any distance. The compression
                                     partition forwards the FMask update, and a
                                     quad that directly follows a quad on the
                                     same quad position of one tile waits one
                                     clock longer there. The bank holds the later
                                     operation until the earlier write of the
                                     pixel has landed.
two quads on one tile                The later quad sees the earlier one's CMask
                                     update, back to back included. Only the
                                     first quad into a fast-cleared tile claims
                                     its lines.
two RGBA8 pixels in one 64-bit word  Neither waits for the other, because each
                                     write is masked to its own half.
a macro read and write of one word   A color macro read of the word written in
                                     the same clock waits one clock. The
                                     compression partition takes a CMask or
                                     FMask word written in the clock of its read
                                     from its update register instead. Data is not
                                     affected, but the bank loses one clock, so a
                                     stream at one quad a clock loses one
                                     acceptance.
a miss into a set of held lines      The lookup waits until a line of the set
                                     drains. A line held by a queued or
                                     in-flight operation is never evicted.
a fill and a write-back of one line  A bank reads a line only after the B
                                     response of every queued write-back of that
                                     line. The compression partition reads only
                                     after every write it has issued has had its
                                     B response. Memory sees the write first.
two fills of one line                A bank allocates the line at the first
                                     miss, so a second operation on the line
                                     waits for that fill and issues no read.
targets that overlap in memory       Where the color, FMask or CMask bytes of two
                                     targets overlap, the order of their
                                     accesses is free and the memory image is
                                     outside this specification.
register write and quads in flight   The write waits for every accepted quad of
                                     every target (section 7.2). Quads accepted
                                     at the first three edges of the request use
                                     the old value, and quads accepted after the
                                     acknowledge use the new one.
a command and quads in flight        The command acts after every quad accepted
                                     before it, those of the first three edges
                                     of the request included. No quad is
                                     accepted until its acknowledge.
FAST_CLEAR and a draw                A quad of the target accepted before the
                                     command is cleared with its tile if the
                                     tile lies within the surface. Outside it,
                                     the quad's cached lines are discarded. A
                                     quad accepted after the acknowledge draws
                                     into the cleared surface, and the first
                                     quad into each tile claims its lines.
ELIMINATE and an eviction            They never meet on one line. A tile can
                                     still be fast-cleared only if no quad has
                                     touched it since the target's last
                                     FAST_CLEAR or rebinding, both of which
                                     remove the target's color lines from the
                                     banks and await their write-backs. The
                                     order between ELIMINATE's writes and the
                                     write-backs of other lines is free.
FLUSH or INVALIDATE and an eviction  Every write-back queued before the command
                                     has its B response before the command's
                                     acknowledge.
a register read and a write of it    The port takes one request at a time, so a
                                     read never meets a port write. STATUS, the
                                     counters, ERR_ADDR and the latency maxima
                                     are read as they stood three clocks before
                                     ``reg_ack``, and a later update appears in
                                     the next read. Their order against quads
                                     and responses in flight is free.
STATUS_CLEAR and an AXI error        If ``reg_ack`` is 1 in clock 6, an error
                                     response transferred at the edge that begins
                                     clock 5, or later, sets ``axi_error`` again
                                     and loads ERR_ADDR. An earlier one is
                                     cleared.
STATUS_CLEAR and a bad target        A quad accepted before the write is
                                     cleared, since ``ex_ready`` is low while
                                     the write is pending. A later one sets
                                     ``bad_target`` again.
PERF_CLEAR and quads in flight       QUAD_COUNT reads 0 after the acknowledge
                                     until a quad accepted later is counted. An
                                     operation that completes after the clear
                                     may or may not raise a latency maximum
                                     again, and that order is free.
a register request and reset         A request is not taken while the register
                                     block is in reset. It is held until
                                     ``reg_ack`` takes it after release. For a
                                     request held across reset, clock 0 is the
                                     clock that begins at the third edge after
                                     ``rst_n`` rises.
two AXI writes to one line           Every write of one requester carries one
                                     ID, so the writes complete in issue order
                                     and memory holds the later data. Two
                                     requesters write one line only where
                                     targets overlap in memory.
a read error and a write error       In one clock, both set ``axi_error``. If
                                     the bit was clear, ERR_ADDR takes the
                                     read's address.
responses of different IDs           R and B responses may come in any order,
                                     and read data of different IDs may
                                     interleave beat by beat.
an AW and the W beats of one burst   Their order is free. W bursts follow the
                                     order of their AW transfers and never
                                     interleave.
===================================  =============================================


8  Errors
=========

An AXI response other than OKAY (RRESP or BRESP) sets ``axi_error``. If the
bit was clear, ERR_ADDR takes the transaction's AxADDR. The data of an errored
read is used as if OKAY, and an errored write counts as complete.

A quad with ``ex_target`` of 8 to 15 is taken without stalling, makes no
memory access, sets ``bad_target`` and adds one to BAD_TARGET_COUNT. It is not
counted in QUAD_COUNT.


9  Reset
========

The slice has one clock domain, and ``rst_n`` resets all of it. Reset may be
asserted at any time, including mid-cycle and mid-traffic:

* ``ex_ready``, ``reg_ack`` and every AXI valid and ready fall within one
  clock period of ``rst_n`` falling, less the outside budget of their port
  (*Sassolungo-CB integration notes*, section 7), because each is gated by
  the synchronized reset, whose assertion is asynchronous.
* No port takes a transfer while the logic behind it is in reset.
* Every AXI transaction in progress is abandoned, and the L2 port must be
  reset with the slice.
* Dirty lines are lost and every cache is invalid.
* Every register returns to its reset value, and the counters and sticky bits
  are cleared.

Release is synchronized to ``clk``. A master may present a quad or a register
request from the first cycle after release. It is held until ``ex_ready`` or
``reg_ack`` takes it, which happens once every partition is out of reset.
