import pya

entries = []
with open(legend) as lines:
    for line in lines:
        if line.strip():
            colour, paint, size, text = line.rstrip("\n").split("\t")
            entries.append((pya.QColor(colour), text, pya.QColor(paint), int(size)))

picture = pya.QImage(target)
if picture.isNull():
    raise RuntimeError(f"could not read {target}")


def shade(rgb):
    red, green, blue = (rgb >> 16) & 255, (rgb >> 8) & 255, rgb & 255
    top = max(red, green, blue)
    if top < 48 or top - min(red, green, blue) < top / 2:
        return None
    return red / top, green / top, blue / top


def nearest(found, shades):
    return min(range(len(shades)), key=lambda index: sum(abs(a - b) for a, b in zip(found, shades[index])))


if entries:
    # MARKS
    # The marks picture holds the highlight colours blended with black, and
    # the grey outlines of the die and core. Each coloured pixel is given to
    # the legend colour of the nearest shade and painted three pixels wide.
    marks = pya.QImage(marks_file)
    if marks.isNull():
        raise RuntimeError(f"could not read {marks_file}")
    marks = marks.scaled(picture.width(), picture.height()).convertToFormat(pya.QImage.Format_RGB32)
    shades = [shade(colour.rgb) for colour, text, paint, size in entries]
    spots = [[] for entry in entries]
    for y in range(marks.height()):
        for x in range(marks.width()):
            found = shade(marks.pixel(x, y))
            if found:
                spots[nearest(found, shades)].append((x, y))

    framed = pya.QImage(picture.width(), picture.height() + 24, pya.QImage.Format_RGB32)
    framed.fill(pya.QColor("#000000"))
    painter = pya.QPainter(framed)
    painter.drawImage(0, 0, picture)
    for (colour, text, paint, size), points in zip(entries, spots):
        for x, y in points:
            painter.fillRect(x - size // 2, y - size // 2, size, size, paint)

    # LEGEND
    font = painter.font
    font.setPixelSize(13)
    painter.font = font
    painter.setPen(pya.QColor("#ffffff"))
    x = 10
    baseline = picture.height() + 17
    for colour, text, paint, size in entries:
        painter.fillRect(x, baseline - 11, 12, 12, paint)
        painter.drawText(x + 18, baseline, text)
        x += 18 + painter.fontMetrics().horizontalAdvance(text) + 24
    painter.end()
    picture = framed.convertToFormat(pya.QImage.Format_Indexed8)
    if not picture.save(target):
        raise RuntimeError(f"could not write {target}")
