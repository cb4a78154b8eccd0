# Hand-off references

`str_channel.lef` is the abstract of release 1.1 (outline, pins and
blockages), as `make views` writes it with `flow/abstract.tcl` on the
release's final layout of run release-1.1b. It is a generated file.

- `make signoff` builds the release's abstract again and requires it to equal
  this file byte for byte.
- `make signoff-1200` compares the 1.2 GHz grade's abstract with it by
  `scripts/compare_abstract.py`, outline and every pin shape, so that the
  grade drops into the release's placements at the chip top.
