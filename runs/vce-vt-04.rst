Top Vt ECO 04: the top leakage ECO on the ties layout
=====================================================

The top's leakage ECO (``flow/vce/vt_eco.tcl``) on the final database of
vce-ties-01, read with the views of the ECO'd tile of tile-vt-02, and its
sign-off run with the flat timing of the ECO'd hierarchy.

First build (flow at b63df2e)
-----------------------------

Built by the make of vce-signoff-09. The ECO swapped LVT to RVT down to
RVT 96.0% and LVT 4.0%, and the own cells' leakage at TT fell from 0.0160 to
0.0051 mW, with setup +7.2 ps at SS and hold +11.8 ps at FF.

- The sign-off run ended in SIGNOFF PASS ondol_vce_vt, 30 passed: leakage
  0.7776 mW (at most 0.778), power 377.55 mW, setup +7.2 ps at SS, hold
  +7.0 ps at FF in shift mode.
- ``make flat-timing-vt`` failed SS func: setup -3.4 ps at ``scan_out[2]``
  (the other three sessions passed). The path runs from a scan flop of tile
  15 through the tile's chain output and four top buffers; the ECO had
  swapped the last of them, ``output487``, from BUFx2 LVT to RVT.
- The sign-off's view read +50.5 ps on that path. Flat, the output budget
  counts from a register of tile 14 whose clock arrives at 772.1 ps at SS;
  the top's session takes a top register at 805.2 ps. A higher derate on
  the tiles' arcs (1.13 and 1.15 in place of 1.11, two trial builds in a
  scratch folder) changed no swap, because this path was not near the
  session's limit.

Second build (flow at 63143e7)
------------------------------

The ECO now keeps the flavour of the top's cells on the worst setup path to
each output port with under 40 ps at SS in its session (4 cells, those of
``scan_out[2]``). The Vt mix and leakage rounded to the same figures. A
trial build in a scratch folder read +2.1 ps flat at SS in functional mode
and hold +3.5 ps at FF in shift mode.

    make signoff-vce-vt -o signoff-tile-vt -o vce-final SIGNOFF_FLAGS=--record

::

    SIGNOFF PASS ondol_vce_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

- leakage 0.7776 mW at TT in the workload (at most 0.778), power 377.55 mW;
- setup +7.2 ps at SS, hold +11.8 ps at FF in functional mode and +7.0 ps
  in shift mode;
- static drop 0.99% on VDD and 0.87% on VSS; DRC 0 violations on 583
  windows; 2,891 s to the end of its DRC.

Flat timing of the ECO'd hierarchy, all four sessions pass:

======== ========= ========= ======== ======= =======
session  setup WNS hold WNS  time     peak    verdict
         (ps)      (ps)      (s)      (GB)
======== ========= ========= ======== ======= =======
SS func  +2.1      +28.8     429      14.3    PASS
SS shift +1,119.1  +39.1     389      14.3    PASS
FF func  +191.8    +3.5      412      14.3    PASS
FF shift +2,529.4  +3.5      322      14.3    PASS
======== ========= ========= ======== ======= =======

The +2.1 ps at ``scan_out[2]`` is a thin margin. The reference register
that flat timing picks for port budgets differs from the sign-off's by
33 ps at SS; the ECO's 40 ps room covers it on this layout only as
measured here.
