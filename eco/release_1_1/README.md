# Release 1.1's ECO

Release 1.1 saturated h as a functional ECO on the routed tile of release 1.0.1 (runs/tile_eco_1.rst).
Release 1.2 carries that change in its RTL and is laid out anew, so its layout needs none of these files.
They are kept here as they were at commit 2c2d256, under the paths that they had there (`eco/`, `flow/eco.mk`, `designs/`, `signoff/`), and no make target, `make signoff` or CI reads them.

They run at commit 2c2d256: in a checkout of it, `make signoff` rebuilds release 1.0.1, applies the patches to a copy of the project in build/eco and makes the ECO there (runs/signoff_6.rst), and `make eco-run ECO_TARGETS=handoff` writes release 1.1's hand-off.
