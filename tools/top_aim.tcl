# Repair leaves nets into and over the tiles and SRAMs alone unless a limit asks for a buffer. The router's
# noise cures buffered 10,897 of them at global route (run 007), and sign-off times no crosstalk.
set_signoff_parts -noise_cures 0
