# Gwadar-D2DX reference model
