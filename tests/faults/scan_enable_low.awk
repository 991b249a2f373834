# Tie the scan enable of the 1000th scan flop low
/^ SDF[HL]/ { flops++; target = (flops == 1000) }
target && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'b0)"); target = 0 }
{ print }
