# Shapes of a routed net's wire, decoded from the database's wire encoding.
# Shared by the ECO's route stage (eco/route.py) and the check of clock
# wiring between the base and the ECO (scripts/clock_wires.py).
import odb

D = odb.dbWireDecoder


def wire_shapes(wire):
    """The wire's shapes: ("rect", layer, x0, y0, x1, y1) and ("via", via, x, y).

    Decoded as the database encodes them: a path's points give segments of
    the layer's (or the rule's) width, extended by half the width at each
    end unless the point carries its own extension; a via sits at the
    current point and moves the path to its other layer; a patch is a
    rectangle relative to the current point."""
    out = []
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    points = {}
    layer = None
    rule = None
    width = 0
    prev = None  # (x, y, extension or None)
    length = [0]

    def layer_width(lay):
        if rule is not None:
            layer_rule = rule.getLayerRule(lay)
            if layer_rule is not None:
                return layer_rule.getWidth()
        return lay.getWidth()

    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            layer, rule = dec.getLayer(), None
            width = layer_width(layer)
            prev = None
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            layer, rule = dec.getLayer(), None
            width = layer_width(layer)
            x, y = points[dec.getJunctionValue()]
            prev = (x, y, None)
        elif op == D.RULE:
            # the layer's rule of a non-default rule
            rule = dec.getRule().getNonDefaultRule()
            width = dec.getRule().getWidth()
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT:
                (x, y), ext = dec.getPoint(), None
            else:
                x, y, ext = dec.getPoint_ext()
            points[dec.getJunctionId()] = (x, y)
            if prev is not None:
                px, py, pext = prev
                half = width // 2
                e0 = half if pext is None else pext
                e1 = half if ext is None else ext
                if py == y:
                    if px <= x:
                        out.append(("rect", layer, px - e0, y - half, x + e1, y + half))
                    else:
                        out.append(("rect", layer, x - e1, y - half, px + e0, y + half))
                elif px == x:
                    if py <= y:
                        out.append(("rect", layer, x - half, py - e0, x + half, y + e1))
                    else:
                        out.append(("rect", layer, x - half, y - e1, x + half, py + e0))
                else:
                    raise RuntimeError("diagonal segment")
            prev = (x, y, ext)
        elif op in (D.VIA, D.TECH_VIA):
            via = dec.getVia() if op == D.VIA else dec.getTechVia()
            x, y = prev[0], prev[1]
            points[dec.getJunctionId()] = (x, y)
            out.append(("via", via, x, y))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer_width(layer)
            prev = (x, y, None)
        elif op == D.RECT:
            # the Python wrapper does not return the patch, so its four
            # deltas are read from the wire's data behind the opcode
            index = dec.getJunctionId()
            dx0, dy0, dx1, dy1 = (wire.getData(index + k) for k in range(4))
            out.append(("rect", layer, prev[0] + dx0, prev[1] + dy0, prev[0] + dx1, prev[1] + dy1))
        elif op in (D.ITERM, D.BTERM):
            pass
        else:
            raise RuntimeError("unknown opcode %d" % op)
    # the database gives a wire's length as the sum, over its rectangles, of
    # the long side less the short one
    for shape in out:
        if shape[0] == "rect":
            length[0] += abs((shape[4] - shape[2]) - (shape[5] - shape[3]))
    return out, length[0]
