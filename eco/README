Final drop (dropout qualifier)

The base revision is frozen, so the drop's changes to the RTL, the reference model, the
bench and design.json are kept here as one patch, dropout.patch, against the base's files.
make dropout-source copies the base's sources into build/dropout/src, applies the patch
there and lets the patched model write the drop's cases, and make dropout-function runs the
drop's function checks on that copy. To change the drop, edit a patched copy and write the
patch again as a unified diff against a fresh copy of the base, with paths that start at the
copy's root, so that patch -p1 applies it.
