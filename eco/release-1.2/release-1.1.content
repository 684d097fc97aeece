# Release 1.1's final DEF and netlist by SHA-256, as flow/final.tcl writes them. Release 1.1 recorded only its
# database's SHA-256 (e67edd8b in its MANIFEST), not these. They were taken from run R19's rebuild of release 1.1
# (make final in a clean clone, empty build folder), whose database has SHA-256 9c2842d9 and whose stage figures
# equal R17's and R18's (ECO rounds ended at +1.32 ps setup and +4.87 ps hold after round 2, 38 nets touched).
final.def 8f7c2530a2b16d5a42404ab46ce47687d26e049bd0722416548a1fa344deaf23
final.v a4a888b7c5f1a66dee6c9b45289664db3c86380462ea8bb4a6d1a6439e6e7416
