Final drop (dropout qualifier)

The base revision is frozen, so the drop's changes to the RTL, the reference model, the
bench and design.json are kept here as one patch, dropout.patch, against the base's files.
make dropout-source copies the base's sources into build/dropout/src, applies the patch
there and lets the patched model write the drop's cases, and make dropout-function runs the
drop's function checks on that copy. To change the drop, edit a patched copy and write the
patch again as a unified diff against a fresh copy of the base, with paths that start at the
copy's root, so that patch -p1 applies it.

Release 1.2 (TAP_HOLD reset)

Release 1.2 changes the reset value of TAP_HOLD from 0x06 to 0x04 on both revisions. For the
base the change is tap_hold.patch, against the base's files, which make metal-source applies
to a copy in build/metal/src. For the drop it is dropout_tap_hold.patch, against the drop's
patched copy, which make dropout-metal-source applies after dropout.patch in
build/dropout_metal/src. Both add the case tap_hold_reset, and every other case must come out
as the revision's own model writes it. make metal-function and make dropout-metal-function
run the function checks on the two copies.
