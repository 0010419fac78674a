=====================
Scilly-NLPC Interface
=====================

1. Ports of ``nlpc_top``
========================

The top-level ports are listed in the following table. Port timing is given
for the functional mode against the clock named, counted from the mean
clock arrival at the block's registers. Every input may change from 0 ps
after that arrival, and every output holds until then.

=============== === ===== ========================================================
Port            Dir Width Description
=============== === ===== ========================================================
``clk``         in  1     core clock, 1.0 GHz
``rst_n``       in  1     core reset, active low, asynchronous
``in_data``     in  256   framer word, 32 symbols; 400 ps input delay on ``clk``
``in_valid``    in  1     framer word valid; 400 ps input delay
``in_swap``     in  1     swap marker, counts only with ``in_valid``; 400 ps
``out_data``    out 640   16 corrected symbols; 450 ps output delay on ``clk``
``out_valid``   out 1     result valid; 450 ps output delay
``hclk``        in  1     fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``     in  1     fabric reset, active low, released synchronously
``hsel``        in  1     AHB-Lite select; 1.1 ns input delay on ``hclk``
``haddr``       in  13    byte address; 1.1 ns input delay
``htrans``      in  2     transfer type; 1.1 ns input delay
``hwrite``      in  1     write; 1.1 ns input delay
``hsize``       in  3     transfer size; 1.1 ns input delay
``hwdata``      in  32    write data; 1.1 ns input delay
``hready``      in  1     previous transfer complete; 1.1 ns input delay
``hreadyout``   out 1     transfer done; 1.1 ns output delay on ``hclk``
``hresp``       out 1     0 OKAY, 1 ERROR; 1.1 ns output delay
``hrdata``      out 32    read data; 1.1 ns output delay
``scan_en``     in  1     scan shift enable; static in each mode
``test_mode``   in  1     test mode: resets held inactive, clock gates open;
                          static in each mode
``scan_in``     in  19    scan chain inputs; a quarter period of input delay in
                          ``shift``, chains 0 to 17 on ``clk``, 18 on ``hclk``
``scan_out``    out 19    scan chain outputs; a quarter period of output delay
=============== === ===== ========================================================

1.1 Bit order
-------------

Both data buses follow the neighbors' order: symbol index ascending, x before
y, I before Q, LSB first. ``in_data[8j+b]`` is bit b of input symbol j, with
xI at b = 0 to 1, xQ at 2 to 3, yI at 4 to 5 and yQ at 6 to 7, each a Gray
code. ``out_data[40k+b]`` is bit b of output symbol k (input symbol k+8),
with xI at b = 0 to 9, xQ at 10 to 19, yI at 20 to 29 and yQ at 30 to 39,
each a two's complement value.

1.2 Framer and pulse shaper
---------------------------

A word is taken at every rising ``clk`` edge with ``in_valid`` high, with no
back-pressure. The result of the word sampled at edge n is driven after edge
n+8 and sampled by the pulse shaper at edge n+9 with ``out_valid`` high. The
output follows the input's valid pattern exactly, nine cycles later. While
``out_valid`` is low, ``out_data`` holds its last value.

2. Ports of ``nlpc_tile``
=========================

The tile is one lane: stages 3 to 8 of the pipeline. Its ports are listed in
the following table. All inputs are registered in the top beside the tile.

=============== === ===== ========================================================
Port            Dir Width Description
=============== === ===== ========================================================
``clk``         in  1     core clock
``rst_n``       in  1     core reset, active low, synchronous to ``clk``
``test_mode``   in  1     holds nothing itself; opens the tile's clock gates
``scan_en``     in  1     scan shift enable
``scan_in``     in  1     scan chain input
``scan_out``    out 1     scan chain output
``win_data``    in  136   window, offset d-8 at bits 8d+7:8d (d = 0 to 16)
``win_valid``   in  1     window valid
``win_swap``    in  1     accepted swap flag of the window's word
``coef_data``   in  32    broadcast beat
``coef_beat``   in  3     beat index b
``coef_strobe`` in  1     beat valid: write V[32b+31:32b] into the shadow set
``res_data``    out 40    result symbol: xI 9:0, xQ 19:10, yI 29:20, yQ 39:30
=============== === ===== ========================================================

``res_data`` of the word whose window was at the tile's pins in cycle n is
at the tile's pins after edge n+6, and holds while no new word follows.

3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave is a 32-bit AHB-Lite slave on ``hclk``. A transfer is taken when
``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY. Every other transfer crosses to the ``clk`` domain through a
request and acknowledge handshake, and ``hreadyout`` stays low until it is
complete. Only word transfers are supported. The outcomes are listed in the
following table.

=============================================== ===============================
Transfer                                        Response
=============================================== ===============================
``hsize`` not ``010``, or ``haddr[1:0]`` not 0  ERROR, nothing changes
Core in reset (as seen in ``hclk``)             ERROR, nothing changes
Core enters reset while the transfer waits      ERROR; the request is withdrawn
Register or coefficient word, core running      OKAY after the crossing
=============================================== ===============================

Without contention the data phase of a transfer lasts about 7 to 9 ``hclk``
cycles, counted from the edge that takes its address phase to the edge that
samples ``hreadyout`` high, as listed in the following table. A cycle more or
less is possible, because the clocks are asynchronous. A transfer whose
address phase is taken at the edge that completes the previous one can take
one cycle more, while the previous acknowledge returns low.

=============================== ==============
Transfer                        ``hclk`` cycles
=============================== ==============
Register read                   7
Register write                  8
Coefficient read                7
Coefficient write               9
=============================== ==============

An ERROR response takes two cycles, ``hresp`` high with ``hreadyout`` low and
then both high, as AHB-Lite defines it. ``hrdata`` carries the read data in
the last cycle of an OKAY read and is zero in every other cycle.

3.2 Address map
---------------

The address map is given in the following table.

=============== ===================================================================
Byte address    Contents
=============== ===================================================================
0x0000-0x0FFF   coefficient store: SRAM word A[11:4], bits 32·A[3:2]+31 to 32·A[3:2]
0x1000-0x1FFF   registers (section 3.3); unmapped addresses read 0, writes ignored
=============== ===================================================================

Set s therefore occupies 0x20·s to 0x20·s+0x1F, and bit i of its set vector V
is bit i mod 32 of the word at 0x20·s + 4·(i div 32). A coefficient write is a
read-modify-write of the 128-bit SRAM word in the ``clk`` domain, because the
SRAM has no write mask. The SRAM's contents after power-up are undefined.

3.3 Registers
-------------

The registers are in the ``clk`` domain and are reset by ``rst_n`` alone.

=========== ============ ====== =====================================================
Address     Name         Access Fields
=========== ============ ====== =====================================================
0x1000      LOAD         RW     6:0 set index; a write requests a load of that set
0x1004      STATUS       RO     0 BUSY, 1 ARMED, 2 SWAP_PENDING, 14:8 ARMED_SET,
                                22:16 ACTIVE_SET, 23 ACTIVE_LOADED
0x1008      FLAGS        RW1C   0 MARKER_DROPPED, 1 LOAD_REFUSED
0x100C      DROP_COUNT   RW     15:0 dropped markers, saturating; any write clears it
0x1010      CONFIG       RO     7:0 NUM_PAIRS, 15:8 latency in cycles (9)
=========== ============ ====== =====================================================

Fields not listed read 0. LOAD reads back ARMED_SET, so a refused write
leaves it unchanged. BUSY is high while a load runs. ARMED is high from
the end of a load until a marker is accepted or a new request is taken.
ARMED_SET is the set of the latest load that was taken. SWAP_PENDING is high
while an accepted swap is in flight (stages 1 to 6). ACTIVE_SET is the set
carried by the latest accepted marker, and ACTIVE_LOADED is 0 after a core
reset until a marker is accepted.

4. Conflicts and their outcome
==============================

Requests can meet on the SRAM port, on the armed set and on the bridge. The
outcome of each case is listed in the following table.

============================================== =======================================================
Case                                           Outcome
============================================== =======================================================
Loader and bridge request the SRAM together    The loader wins. The bridge waits; no access is lost
Bridge read-modify-write and loader            The read and the write are granted as one unit
LOAD write while a load runs                   The running load is abandoned and the new set loaded
LOAD write while a set is armed                The set is disarmed and the new set loaded
LOAD write while a swap is in flight           Refused; LOAD_REFUSED is set, nothing else changes
LOAD write at the edge a marker is accepted    The marker wins; the request is refused and flagged
Marker while no set is armed                   Dropped: the word is processed normally, DROP_COUNT
                                               counts it and MARKER_DROPPED is set
Coefficient write to the set being loaded      Bridge and loader are serialized by the rules above;
                                               the loader sends the word as it reads it
Core reset during a transfer                   ERROR response; an SRAM word is written whole or not
Fabric reset during a transfer                 The transfer is completed or dropped as a whole
============================================== =======================================================

The cases are settled at clock edges as follows. The bridge writes LOAD at
edge n. The armed set is cleared at edge n, so a marker sampled at edge n
still finds it armed and is accepted, and markers from edge n+1 on are
dropped until the new set is armed. The request is judged at edge n+1: it is
refused if SWAP_PENDING was high before edge n or a marker was accepted at
edge n. BUSY is high from edge n+1, and ARMED rises 5 + ``COEF_BEATS`` cycles
after edge n (9 cycles at 17 pairs), at the edge where the last beat is
written into the tiles' shadow registers. The loader reads word 2s+1 even
where the used bits end in word 2s. ACTIVE_SET and ACTIVE_LOADED change one
edge after the marker is accepted. A FLAGS write that clears a flag at the
edge where the same event occurs again leaves the flag set, and a DROP_COUNT
write at the edge of a drop leaves the count at 1.

Software can poll STATUS and retry a refused load. A marker that meets a
running load (BUSY) is dropped, because no set is armed.
