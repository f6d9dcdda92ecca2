read_db build/polarization/5_1_grt.odb
write_guides build/trunk_trial/grt.guide
