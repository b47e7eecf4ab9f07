==========================
Decoder State and Tokens
==========================

The lane's decoder, ``dse_huffman_decoder``, takes the raw DEFLATE stream of
the resident flow (RFC 1951) from input staging and hands literals,
back-references, the stream end and errors to the copy engine as tokens. It
holds the bit aligner (``dse_bit_aligner``), the header parser
(``dse_header_parser``), the stored code lengths (``dse_code_lengths``), the
table builder (``dse_code_table_builder``), the per-cycle canonical decode
(``dse_symbol_decoder``), the token queue (``dse_token_queue``) and the two
code tables behind ``dse_sram_256x32``. This document gives its token
encoding, its part of the state beats and the decisions taken in its design.

1. Operation
============

1.1 Bit aligner
---------------

The aligner keeps a reservoir of up to 96 bits, whose bit 0 is the next bit
of the stream. An input beat stays at the port while its words are taken into
a word register, one 32-bit word a cycle. The word moves into the reservoir
whenever the reservoir holds 64 bits or fewer. A beat is accepted
(``in_ready``) in the cycle its last word is taken. Once the reservoir holds
28 bits it keeps at least 28 while full words arrive, which covers the
longest step of the decoder: 13 extra bits of a distance followed by a code of
15 bits. The aligner also marks, for each byte it holds, whether that byte
ended a packet (``in_last``).

1.2 Block bodies
----------------

Each cycle of a block body takes the extra bits of the previous symbol and the
next code together. The code length is the first length L at which the next
L bits, read as a number most significant bit first, lie below the limit
register of L. Because canonical codes of one length are in symbol order
(RFC 1951, section 3.2.2), boundary registers of each length give the class
of the code: literal, end of block, or length. A literal is therefore decided
in one cycle, and a back-reference in two: its length code, then its distance
code together with the length's extra bits. The distance's extra bits are
taken with the code that follows.

The number of extra bits of a length or distance symbol is needed in the next
cycle, so it comes from small register tables indexed by the symbol's rank
among the length (or distance) codes, not from the code tables. The literal
byte and the distance base come from the code tables:

* The literal table holds the byte of each literal at the literal's rank
  among the literals, sorted by code length and value.
* The distance table holds the base distance of each distance symbol
  (RFC 1951, section 3.2.5) at the rank of its code.

Fixed-code blocks load their limit, boundary and rank registers with
constants in one cycle and take literal bytes and distance bases from the
rank itself, so they need no table build.

1.3 Headers and table builds
----------------------------

The header parser takes one field a cycle and waits only for the bits of that
field: the block header (3 bits), the stored block's LEN and NLEN, HLIT,
HDIST, HCLEN, each 3-bit code length of the code-length code, each
code-length symbol and each repeat count. A repeat of the previous length
(symbol 16) writes one length a cycle. Repeats of zero only advance the
position, because the lengths are cleared when a dynamic header starts.

After the last length of a dynamic header, the builder walks the code lengths
from 1 to 15 (2 cycles a length) to set the limit, boundary and rank
registers and check the codes, then passes once over the 286 literal/length
lengths and the 30 distance lengths (287 cycles) to write the code tables and
the rank tables. With input available, a dynamic block spends about 680
cycles in its header and table build before its first body symbol (section
6).

1.4 Errors and the end of the stream
------------------------------------

Every check is made in the cycle that takes the last bit it depends on, or in
a later cycle that takes no bits, so that an error is reported in the packet
that holds that bit. The checks and the bits they follow are listed in this
table.

====  =================================================================
Code  Checked when
====  =================================================================
1     the 3 bits of the block header are taken
2     NLEN is taken
3     HLIT or HDIST is taken, a symbol 16 is decoded at the first
      position, or a repeat count is taken, and in the setup of the
      code-length code after its last length and of the codes after the
      last length
4     a literal/length or distance code is taken (fixed codes 286, 287,
      30 and 31), the first bit of the single distance code of length 1
      is 1, or the extra bits of a length are taken in a block without
      distance codes
5     the extra bits of the distance are taken
====  =================================================================

After the END token or an ERROR token the decoder takes no more bits. The rest
of the packet that held the last bit taken is discarded. Every later packet,
up to and including its last beat, is discarded and draws one ERROR token of
code 6. After reset, before the first ``stream_start``, the decoder behaves
as if a stream had ended at a packet boundary, so every packet draws code 6.
The decoder counts up to 16 such tokens that wait for room in the token
queue. While 16 wait, the next beat stays at the port (``in_ready`` 0) and
nothing moves into the reservoir, so every packet end is counted once.

2. Port behaviour
=================

The timing at the decoder's ports is given in this table.

=====================  ========================================================
Port                   Behaviour
=====================  ========================================================
``in_ready``           1 in the cycle that the beat's last word is taken, or
                       that the beat is discarded after the stream's end. It
                       depends on ``in_valid``, ``stream_start`` and
                       registers. The beat must stay unchanged while
                       ``in_valid`` is 1 and ``in_ready`` is 0.
``stream_start``       one-cycle pulse, only while ``decoder_idle`` is 1. The
                       decoder, its reservoir and its token queue are cleared
                       in the next cycle. Input offered in these two cycles
                       waits.
``restore_valid``      state beats in any order, only while
                       ``decoder_idle`` is 1. No input beat may be offered
                       from the first state beat until ``restore_done``.
``restore_done``       one-cycle pulse after the eight state beats. The
                       decoder rebuilds its tables before it takes input:
                       609 cycles inside a dynamic block body, 289 in a
                       dynamic header that has begun its code lengths, and 2
                       cycles otherwise.
``save_index``,        ``save_data`` holds the beat chosen by ``save_index``
``save_data``          in the previous cycle. It is valid only while
                       ``decoder_idle`` is 1, because table builds also use
                       this register.
``decoder_idle``       registered. It is 1 one cycle after the decoder has
                       found that it needs more bits than it holds and no
                       input is offered or held, or that its stream has ended
                       or failed and its input is drained, with no token
                       queued or in flight and no table build running.
``stream_status``      ``STREAM_NONE`` after reset, ``STREAM_OPEN`` after
                       ``stream_start``, ``STREAM_ENDED`` from the END token,
                       ``STREAM_FAILED`` from an ERROR token of code 1 to 5.
                       It is restored from state beat 6.
``token_*``            the head of an 8-entry queue. A literal enters it two
                       cycles after its code is taken, a back-reference one
                       cycle after its distance's extra bits are taken.
``bist_*``             test port of both tables, as ``dse_sram_256x32``.
                       ``bist_read_data`` is {distance table, literal table}.
=====================  ========================================================

3. Tokens
=========

A token is valid while ``token_valid`` is 1 and leaves when ``token_ready`` is
1. Its fields are listed in this table. Fields not named for a kind are 0,
except that ``token_literal`` and ``token_error`` both show the low byte of
``token_distance``.

===========  =================================================================
Kind         Fields
===========  =================================================================
LITERAL (0)  ``token_literal``: the byte
MATCH (1)    ``token_length``: 3 to 258, and ``token_distance``: 1 to
             32,768, the distance itself in 16 bits (not the distance minus
             1)
END (2)      none (the final block has ended)
ERROR (3)    ``token_error``: code 1 to 6 of ``dse_pkg``
===========  =================================================================

4. State beats
==============

The decoder owns bits [255:128] and [99:84] of state beat 0 and all of beats
1 to 7. It returns 0 in the other bits of beat 0, and in all unused bits. A
bit field that holds stream bits keeps them in stream order from its lowest
bit.

The decoder's fields of beat 0 are listed in this table.

==========  ===================================================================
Bits        Field
==========  ===================================================================
[99:84]     history: bytes inflated so far, counted up to 32,768
[223:128]   reservoir bits, with the next bit of the stream at bit 128
[230:224]   number of reservoir bits held, 0 to 96
[233:231]   position of the next bit within its byte, 0 to 7
[245:234]   packet ends: bit 234 + k is 1 if the k-th byte that the reservoir
            touches ended a packet
[246]       the last bit taken was the last bit of a packet
==========  ===================================================================

Beats 1 to 5 hold the code lengths of the current dynamic block, 4 bits each,
as in this table. Lengths not yet decoded in a header are 0. After a lane
reset, and until the next START or RESUME, the content of beats 1 to 5 is
free.

========  ===================================================================
Beat      Content
========  ===================================================================
1 to 4    literal/length symbol 64 (k - 1) + i at bits [4i+3:4i] of beat k
5         literal/length symbol 256 + i at bits [4i+3:4i] and distance
          symbol i at bits [128+4i+3:128+4i] (i = 0 to 29)
========  ===================================================================

Beat 6 holds the block and header state, as in this table. Beat 7 is 0. The
previous length in bits [181:178] is specified only in a dynamic header from
the decode of its first length on, and its content is free at any other
time.

==========  ===================================================================
Bits        Field
==========  ===================================================================
[1:0]       stream status, as ``stream_status``
[4:2]       phase: 0 no stream, 1 block header, 4 block body, 6 ended or
            failed
[5]         the block uses the fixed codes
[6]         the packet in which the stream ended or failed has not ended yet
[7]         the next code is a distance code
[11:8]      number of extra bits of the pending length or distance
[12]        those extra bits are not yet taken
[17:13]     rank of the pending length code
[26:18]     length of the pending back-reference, once its extra bits are in
[41:27]     base distance of the pending back-reference
[132:128]   header parser state (table below)
[133]       BFINAL of the current block
[149:134]   stored bytes left in the current stored block
[154:150]   HLIT field
[159:155]   HDIST field
[163:160]   HCLEN field
[168:164]   index of the next code length of the code-length code
[177:169]   position in the sequence of literal/length and distance lengths
[181:178]   previous length, for symbol 16
[183:182]   pending repeat: 0 symbol 16, 1 symbol 17, 2 symbol 18
[186:184]   lengths left to write for symbol 16
[243:187]   code-length code lengths, symbol s at bits [187+3s+2:187+3s]
==========  ===================================================================

The header parser states are listed in this table. Only the states that wait
for input bits (0, 2, 3, 4, 6 to 9, 13 and 14) and state 16 are found in a
saved beat.

=======  ====================================================================
State    Meaning
=======  ====================================================================
0        block header
1        stored block padding
2, 3     LEN, NLEN
4        stored bytes
5        end of the final stored block
6 to 8   HLIT, HDIST, HCLEN
9        code lengths of the code-length code
10 to    setup of the code-length code
12
13       code-length symbol
14       extra bits of a repeat
15       writes of symbol 16
16       block body, or the stream has ended or failed
=======  ====================================================================

5. Design decisions
===================

The decisions that the interface and the plan left open are listed in this
table with their reasons.

===============================  ==============================================
Decision                         Reason
===============================  ==============================================
extra-bit counts of length and   the next cycle's code starts after these
distance symbols come from       bits, and a table read would put the
register tables by rank          macro's access time inside the loop
length symbols are kept in a     a dynamic block has up to 256 literals,
29-entry register table, and     which fill the 256 words, and the length's
the literal table holds          base is needed one cycle after its code
literals only
the distance table uses 30 of    one word per distance code keeps the base
its 256 words                    distance one read away from the code
code lengths are kept in         ``save_data`` must give a whole beat one
registers (1,264 bits)           cycle after ``save_index``
literals read the literal table  keeps the table's address off the decode
a cycle after their decode,      loop, so a literal waits two cycles before
from a register                  it enters the token queue
a back-reference's token waits   the distance's extra bits give its value and
for its distance's extra bits    decide error 5
extra bits are taken alone when  a stream may stop right after them, and the
the following code has not       back-reference or its error 5 must still
arrived                          come out
no stream after reset behaves    every packet then draws error 6, as for a
as an ended stream               flow whose stream never started
``token_distance`` carries the   the copy engine subtracts it from its write
distance itself                  pointer modulo 32,768
state beats store the raw        the reservoir, its count and its packet ends
reservoir and its packet ends    fit in beat 0 as they are
===============================  ==============================================

6. Measured figures
===================

The unit testbench (``tb/unit/decoder``) measures these figures on streams
offered without gaps and with ``token_ready`` held at 1, with the vectors of
seed 1. They are cycle counts of the RTL and carry no timing of the macros.

============================================  =================================
Figure                                        Value
============================================  =================================
fixed-code literals, 20,000                   1.0001 cycles a literal
stored bytes, 20,000                          1.0001 cycles a byte
back-references of length 3, 4,000            2.0 decode cycles each
dynamic header and table build, 10 blocks     683 cycles a block on average
rebuild after ``restore_done``, longest       609 cycles in a dynamic body
back-references and literals, dynamic codes   1.5 cycles a token
============================================  =================================
