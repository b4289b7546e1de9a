# the first synthesized nand2 gate moved into the central channel, between u_part0 and u_part1
0,/^ *- _[0-9][0-9]*_ sg13g2_nand2_[0-9]* /s/^\( *- _[0-9][0-9]*_ sg13g2_nand2_[0-9]* + PLACED (\) [0-9]* [0-9]*/\1 1905120 756000/
