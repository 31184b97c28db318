# Bit-exact model of the beamforming engine
