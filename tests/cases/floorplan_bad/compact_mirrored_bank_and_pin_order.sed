# the west bank mirrored
/^ *- u_tw[0-3]\.u_macro /{
  s/ FN ;$/ MIRRORED ;/
  s/ N ;$/ FN ;/
  s/ MIRRORED ;$/ N ;/
}

# pix_valid and pix_ready swap places on the north edge
s/^\( *- \)pix_valid\( + NET \)/\1SWAPPED\2/
s/^\( *- \)pix_ready\( + NET \)/\1pix_valid\2/
s/^\( *- \)SWAPPED\( + NET \)/\1pix_ready\2/
