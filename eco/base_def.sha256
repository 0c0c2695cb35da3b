# SHA-256 of the base revision's final DEF in release 1.2's run of record:
# run signoff-06, make signoff SIGNOFF_RECORD=--record with 4 threads from an
# empty build folder on commit 61129a2 (runs/signoff_06.rst). The same DEF
# came from the release run of tag v1.2 (runs/release_1_2.rst).
c8464b0808f05c91e77c727fe6dd237a2a97b3857c023b1b23ce4c97fb432859  build/finish/tarqeq_gdc_final.def
