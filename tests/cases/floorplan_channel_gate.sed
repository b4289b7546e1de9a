# the ECO's first gate moved into the central channel, between u_part0 and u_part1
0,/^ *- eco_[0-9][0-9]* /s/^\( *- eco_[0-9][0-9]* sg13g2_[a-z0-9_]* + PLACED (\) [0-9]* [0-9]*/\1 1905120 756000/
