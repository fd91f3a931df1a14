# Register arrays are mapped to flops word by word here, before synthesis can widen them. Without this,
# synthesis merged the read ports of arrays such as the CRC payloads (4 words of 140 bits) into one wider
# word, and the flops were named after the widened word: u_crc_check.payload[0][140] for word 1, bit 0.
# Sign-off's rtl check pairs the netlist's registers with the RTL's by name, and in run S17 it found 614
# registers of the RTL without a partner and reported 2,732 next states as differing. With each word
# mapped as it stands, the flops keep the RTL's names (payload[1][0]).
memory -nowiden
