Final drop (dropout qualifier)

The base revision is frozen, so the drop's changes to the RTL, the reference model, the
bench and design.json are kept here as one patch, dropout.patch, against the base's files,
which already reset TAP_HOLD to 0x04. make dropout-source copies the base's sources into
build/dropout/src, applies the patch there and lets the patched model write the drop's cases,
and make dropout-function runs the drop's function checks on that copy. To change the drop,
edit a patched copy and write the patch again as a unified diff against a fresh copy of the
base, with paths that start at the copy's root, so that patch -p1 applies it.

Release 1.2 (TAP_HOLD reset in metal)

The other four files are release 1.2's change in metal, which made TAP_HOLD reset to 0x04 on
release 1.1 of both revisions. tap_hold.patch changes the base's files and
dropout_tap_hold.patch the drop's patched copy, and tap_hold_base.changes and
tap_hold_dropout.changes are the netlist edits on each revision's release 1.1 final database.
The change is now in the sources themselves, so these files are outside the build and apply
only at commit dbff8c6, whose Makefile still includes flow/metal.mk and flow/metal_layout.mk.
They remain as the example for a later metal-only change.
