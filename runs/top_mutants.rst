.. ===========================================================================
.. top_mutants.rst : mutant check of the top bench
.. ===========================================================================

========================
Top bench mutant check
========================

1 Figures
=========

The mutant check ran on the top bench with the lock, design, bench and
mutants groups only, on three cores. Before the new checks, 24 of the 30
mutants of the 'all' draw were caught against a bar of 26, and 15 of the 20
control mutants against a bar of 14. The second and third columns below are
the two runs made after the bench changes. The first was made before the
aging change for slot 61 described below, and the second is the final bench.

============  ======  ===========  ===========  =====
Draw          Before  First rerun  Final rerun  Bar
============  ======  ===========  ===========  =====
all           24/30   27/30        28/30        26
control       15/20   16/20        16/20        14
============  ======  ===========  ===========  =====

The eight runs still pass, and all of them together take about 15 s on one
core each. Aging is still the longest at about 11 s, and it still covers
the 10-bit epoch wrap.

2 Survivors caught
==================

====  ============================================  ==========================================
No.   Mutant                                        Caught by
====  ============================================  ==========================================
2     ``u_ch0`` ``term_k1[0]`` stuck at 0           history: closed carrier loop with K1 = 0
31    ``u_ch1`` ``sample_q[0]`` stuck at 0          history: complemented constant samples
34    ``u_ch2`` ``gain_k1[3]`` stuck at 0           history: closed carrier loop with K1 >= 8
35    aging clear of remote slot 61 inverted        aging: remote-first pair in an emptied slot
111   ``u_ch0`` read writes ``gain_k2``             regs: noisy read data, GAINS read twice
====  ============================================  ==========================================

The history run now ends with the carrier loop closed on noise on every
channel. The bench writes CARR_RATE just after a dump, then reads DISC,
CARR_RATE and CODE_RATE after each of the following dumps and follows them
with the model's loop filter. It uses two gain settings, one with K1 = 0 and
one with K1 = 8, 11, 12 or 15, and aiding on in both. The K1 = 0 run goes on
until an odd e_p has been seen. At the minimum coherent period, the constant
samples change to their complements, so every I and Q input bit of every
channel is seen both high and low in an exact sum.

Every register read now carries random write data, and the regs run reads
each writable channel field a second time. After the first MBIST, the mbist
run also reads REMOTE_TAG and HISTORY words as 0, besides LOCAL_TAG.

The inverted clear of mutant 35 sits in the copy of one slot only, slot 61
(link 1, epoch bits 29). The remote valid bit of that slot is then cleared in
every cycle while the last pair's slot is 61. The aging run now ends with a
pair on link 1 at epoch 1053. That slot ages at epoch 1069. The run then
sends the remote record of epoch 1085 ahead of its local one and expects
the pair.

3 Survivors judged unobservable
===============================

- 13, ``work_x0`` never reset: the filter writes it in the predict state
  before any use. The innovation, the update, the result sender and the
  state banks read it only after that write, and a reset returns the filter
  to idle.
- 96, the divider's ``steps_left`` never reset: it counts only while
  ``busy`` is high, ``busy`` is reset, and every start loads 48.
- 103, ``u_ch0`` aiding ``step[2]`` inverted: the count then reads 4, 1,
  6, 3, 0, 5, 2, 7. It still reaches 7 on the eighth step, so the end of
  the product and its value do not change.
- 104, bit 46 of the local time stuck at 0: the carry into bit 46 comes
  after 2^46 cycles, about six days at 133 MHz, and the time cannot be
  written.
- 107, ``u_ch1`` ``aid_done`` never reset: a held 1 after reset loads
  CODE_RATE from CODE_RATE_NOM, the aiding term and the code term, which are
  all reset to 0, and then loads the NCO rate from that 0.
- 3, a constant of the ``march_last`` branch in the logic of ``mb_wen``:
  the state compare for ``mb_wen`` turns from the march state to the settle
  state. ``mb_wen`` then stays at the 1 of the first w0 through the march,
  and every read also writes the data it expects. With fault-free memories
  the reads still match, MBIST passes with a fail map of 0, and every word
  ends at 0. This mutant would show only with a faulty memory cell, and a
  test cannot plant one from the ports. The mbist run now checks all that
  can be seen from the ports: the pass flag, the fail map, and tag and
  history words of 0.
