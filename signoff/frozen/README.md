# Generated files

Every file here is generated from release 1.0's final databases and is not
edited by hand:

- `tree_unit_outline.def`, `keener_rfc_outline.def`: outline, pins and hard
  macros of each level, the `[frozen]` starts of the 900 MHz grade's sign-off
  configurations; `make frozen-outlines` (scripts/write_outline_def.py).
- `keener_rfc_m7_bands.csv`, `keener_rfc_bumps.csv`: the top's reserved M7
  bands and bumps, against which `make handoff-900` compares the grade's own
  byte for byte; `make frozen-tables` (scripts/m7_bands.tcl,
  scripts/write_bumps.py, the recipes of `make handoff-1.0`).

Both targets read `build/tree_unit/results/asap7/tree_unit/eco/6_final.odb`
and `build/keener_rfc/results/asap7/keener_rfc/eco/6_final.{odb,def}`, so
release 1.0 must be built first (`make tree_unit-abstract keener_rfc-eco`).
