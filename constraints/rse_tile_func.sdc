# Tile top level, func mode for sign-off
set scan_en_case 0
source [file join [file dirname [file normalize [info script]]] rse_tile.sdc]
