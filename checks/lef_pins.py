import re


class LefError(Exception):
    pass


def read_macro(path, name):
    """Size, pins and obstruction layers of one macro of a LEF file."""
    with open(path) as stream:
        words = re.findall(r'"[^"]*"|[^\s;]+|;', re.sub(r"#.*", "", stream.read()))
    macro = None
    pins = {}
    index = 0

    def statement():
        nonlocal index
        start = index
        while words[index] != ";":
            index += 1
        index += 1
        return words[start:index - 1]

    while index < len(words):
        word = words[index]
        if word == "MACRO" and words[index + 1] == name:
            macro = {"size": None, "pins": pins, "obstructions": set()}
            index += 2
            while words[index] != "END" or words[index + 1] != name:
                word = words[index]
                if word == "PIN":
                    pin_name = words[index + 1]
                    index += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while words[index] != "END" or words[index + 1] != pin_name:
                        if words[index] == "PORT":
                            index += 1
                            layer = None
                            while words[index] != "END":
                                fields = statement()
                                if fields[0] == "LAYER":
                                    layer = fields[1]
                                elif fields[0] == "RECT" and layer and len(fields) == 5:
                                    pin["shapes"].append((layer, *map(float, fields[1:])))
                                else:
                                    raise LefError(f"pin {pin_name}: unparsed port statement {' '.join(fields)}")
                            index += 1
                        else:
                            fields = statement()
                            if fields[0] in ("DIRECTION", "USE"):
                                pin[fields[0].lower()] = fields[1]
                            elif fields[0] not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                                   "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                                raise LefError(f"pin {pin_name}: unparsed statement {' '.join(fields)}")
                    if pin_name in pins:
                        raise LefError(f"pin {pin_name} appears twice")
                    pins[pin_name] = pin
                    index += 2
                elif word == "OBS":
                    index += 1
                    while words[index] != "END":
                        fields = statement()
                        if fields[0] == "LAYER":
                            macro["obstructions"].add(fields[1])
                    index += 1
                else:
                    fields = statement()
                    if fields[0] == "SIZE":
                        macro["size"] = (float(fields[1]), float(fields[3]))
            break
        index += 1
    if macro is None:
        raise LefError(f"no macro {name} in {path}")
    return macro
