# SHA-256 of the late revision's final DEF in release 1.2's run of record:
# run eco-signoff-05, make signoff SIGNOFF_RECORD=--record with 4 threads
# from an empty build folder on commit 61129a2 (runs/signoff_06.rst). The
# same DEF came from the release runs of tags v1.2 and v1.3
# (runs/release_1_2.rst, runs/release_1_3.rst).
6732fee2905f630593071f0afc43bb397f1addc12df05c5056b108b5e80814bf  build/eco/tarqeq_gdc_eco_final.def
