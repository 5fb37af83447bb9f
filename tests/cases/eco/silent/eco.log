[INFO FLW-0974] eco: 44 nets touched, wires of 22 destroyed
