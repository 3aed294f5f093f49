Static IR drop fed at the hub's strap crossings
===============================================

Sign-off's IR check fed each rail over all 21 of its TopMetal1 pins and
gave 0.09% (VDD 1.12 mV, VSS 1.06 mV). The hub feeds the block only where
its TopMetal2 straps cross the block's TopMetal1 straps, so that figure did
not show the drop the integration notes promise. We measured the drop again
with the block fed only at those crossings, both with the router's static
IR analysis (``make ir-crossings``) and with sign-off's own IR check, which
takes the same crossings as feed points.

The hub straps are those of "gse_dedup integration notes", section Power:
one VDD and one VSS strap in every 100 um, 10 um wide, the VDD straps
centred 25 um above the south edge and the VSS straps halfway between. The
check reads the block's TopMetal1 straps from the final database and puts a
source, as wide as a hub strap, at each crossing of the same net: 966 for
VDD and 945 for VSS. The data activity is set so that the total power is
sign-off's 93.4 mW (typical corner, workload), because the router's default
activity of 0.1 gives 137.7 mW. Clocks alone give 91.6 mW, so the data
activity comes out at 0.004. The resistance through the TopVia2 arrays of
each crossing is left out (about 0.1 ohm for some 0.1 mA).

The first runs gave 5.81 mV on VDD and 7.59 mV on VSS, with the same
figures at a source pitch of 20 um. The drop was local and came from the
database's resistances, which are the flow's timing values from
set_layer_rc (Metal1 1.37 ohm per square, vias 2 ohm a cut), not the kit's
(0.135 ohm and 20 ohm). The check now sets every layer to the technology
LEF's values, as sign-off does.

Results
-------

Run on the last routed layout (record 003, run 5) on 1 thread, with the
settings of the Makefile unless the command says otherwise::

  make ir-crossings STA_THREADS=1 -o build/gse_dedup/6_final.def
  make ir-crossings HUB_STRAP_PITCH=5000 STA_THREADS=1 -o build/gse_dedup/6_final.def

``-o`` keeps make from rebuilding a layout copied from another build, whose
content stamps differ. The stated straps pass::

  info  power 93.4 mW at data activity 0.0040, target 93.4 mW (91.6 mW at none, 137.7 mW at 0.1)
  ok    VDD worst drop 1.10 mV, 0.092% of 1.2 V (limit 2.0%), at clkbuf_13_0_0__000683_ (246.0000, 3341.0120), fed at 966 crossings
  ok    VSS worst drop 1.37 mV, 0.114% of 1.2 V (limit 2.0%), at clkbuf_13_0_0__000683_ (246.0000, 3338.1290), fed at 945 crossings
  IR PASS  both rails within 2.0% with hub straps at a 100.0 um pitch

A pitch of 5000 um, wider than the block, leaves one hub strap of each net
(VDD at y = 25 um, VSS at 2525 um) and fails, with make's exit status 2::

  FAIL  VDD worst drop 67.99 mV, 5.666% of 1.2 V (limit 2.0%), at clkbuf_0__000684_ (671.4770, 4302.0920), fed at 21 crossings
  FAIL  VSS worst drop 26.60 mV, 2.216% of 1.2 V (limit 2.0%), at unit_fifo_b.descriptors\[25\]\[23\]$_DFFE_PN0P_ (1294.9830, 79.0770), fed at 21 crossings
  IR FAIL  2 of 2 rails over 2.0% with hub straps at a 5000 um pitch

===========================  ============  ============  =======
feed                         VDD           VSS           result
===========================  ============  ============  =======
all TopMetal1 pins (ir)      0.093%        0.089%        pass
crossings, sign-off's ir     0.097%        0.090%        pass
hub straps every 100 um      0.092%        0.114%        pass
every 1000 um                0.170%        0.160%        pass
every 2000 um                0.393%        0.654%        pass
every 5000 um (one strap)    5.666%        2.216%        fail
===========================  ============  ============  =======

The first row is sign-off's whole run and the second its IR check fed at
the stated crossings (below), the others ``make ir-crossings`` with
HUB_STRAP_PITCH as given. The TopMetal1 straps carry the current
along the block with little loss, so the hub pitch matters only once it
nears a millimetre. At the default activity (137.7 mW) the stated straps
give 1.12 mV and 1.39 mV.

Sign-off with the crossings
---------------------------

``make ir-sources`` writes the crossings as ``power.sources``, which the
configuration includes. Sign-off's IR check then feeds each rail only
there::

  signoff run signoff/gse_dedup.toml --only ir -j 2 --out build/so_ir

It passed on both rails (1101 s, power included)::

  PASS  ir           2 of 2 items passed, 1101 s
        note: static, with ideal supplies: VDD at the 966 points of power.sources; VSS at the 945 points of power.sources
  drop/VDD 0.096667 % (at most 2), 1.16 mV at clkbuf_5_14__f__000701_ (120.917, 295.292)
  drop/VSS 0.0895 % (at most 2), 1.07 mV at clkbuf_13_0_0__000683_ (246, 3338.13)

Sign-off puts a source of the strap's width (2.40 um square) at each
crossing and takes each instance's power from its own workload run, so its
figures differ a little from the router's, which spreads the same total by
one activity over all data nets. Both stay under a tenth of the 2% limit,
and the ir_drop_sources item is off the pending list.

The crossing list is generated from the database, so it must be written
again when the TopMetal1 straps move. Neither run includes the chip's own
drop down to TopMetal2.
