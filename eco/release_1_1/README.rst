=================================================
Metal-only ECO of revision 1.1
=================================================

These files made the metal-only ECO of revision 1.1 on the base layers of
release 1.0 (runs 023 to 031): the patch of the RTL change, the rules of
``flow/revision.mk``, the patch mapper, the ECO route and splice scripts, the
check of the base layers and the two sign-off configurations. They run at
commit a76fae5, where they sit at the paths that their folders give here and
``make -j2 signoff`` builds release 1.1 with them.

Revisions 1.2 and 1.3 are laid out again from their own netlists, so the
build and continuous integration of this commit do not use these files.
