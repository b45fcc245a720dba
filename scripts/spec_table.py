# ----------------------------------------------------------------------------
# spec_table.py  Reads a simple table of the specification
# ----------------------------------------------------------------------------

import re


class SpecError(Exception):
    pass


# Header and rows of the simple table under '.. table:: caption', each a
# list of cell texts. A line whose first cell is empty continues the row above.
def read_table(path, caption):
    with open(path) as source:
        lines = source.read().splitlines()

    start = None
    for index, line in enumerate(lines):
        if re.fullmatch(r"\s*\.\. table:: " + re.escape(caption) + r"\s*", line):
            start = index
            break
    if start is None:
        raise SpecError(f"{path}: no table '{caption}'")

    # Border lines: top, below the header, bottom
    borders = [index for index in range(start + 1, len(lines))
               if re.fullmatch(r"\s*=+( +=+)*\s*", lines[index])]
    if len(borders) < 3:
        raise SpecError(f"{path}: table '{caption}' has no complete border")
    top, middle, bottom = borders[:3]
    columns = [match.span() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        found = []
        for number, (begin, end) in enumerate(columns):
            stop = len(line) if number == len(columns) - 1 else columns[number + 1][0]
            found.append(line[begin:stop].strip())
        return found

    def rows(first, last):
        result = []
        for line in lines[first + 1:last]:
            if not line.strip():
                continue
            text = cells(line)
            if text[0] or not result:
                result.append(text)
            else:
                result[-1] = [" ".join(filter(None, pair)) for pair in zip(result[-1], text)]
        return result

    header = rows(top, middle)
    if len(header) != 1:
        raise SpecError(f"{path}: table '{caption}' has an unreadable header")
    return header[0], rows(middle, bottom)


# A figure as the documents write it, such as 1,111 or 0.15
def number(text):
    cleaned = text.replace(",", "")
    if not re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", cleaned):
        raise SpecError(f"'{text}' is not a number")
    return float(cleaned)
