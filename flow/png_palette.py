# PNG to an 8-bit palette

# src and dst are set by klayout's -rd
image = pya.QImage(src)
image.convertToFormat(pya.QImage.Format_Indexed8).save(dst, "PNG")
print(f"png_palette: wrote {dst}")
