# List the long routed connections of a placed and routed design
#
# Run by nextpnr after routing (--post-route flow/long_nets.py). Writes
# LONG_NETS_OUT (default long_nets.tsv in the working folder): one line per
# driver-to-sink connection whose routed delay is at least LONG_NETS_NS
# (default 3.0), with the driver's and the sink's clock, the driver and sink cells, the
# sink port, the routed delay and the Manhattan distance in tiles. The whole
# list of the worst paths is what a run's record reads, because nextpnr's
# own report names only the worst path of each clock.

import os

limit_ns = float(os.environ.get("LONG_NETS_NS", "3.0"))
out_path = os.environ.get("LONG_NETS_OUT", "long_nets.tsv")


def cell_clock(cell):
    """Clock net of a clocked cell, or '-'"""
    for port in ("CLK", "CLKA", "CLKB", "CLKW", "WCK", "CLK0"):
        if port in cell.ports:
            net = cell.ports[port].net
            if net is not None:
                return net.name
    return "-"


def cell_loc(cell):
    if cell.bel is None:
        return None
    loc = ctx.getBelLocation(cell.bel)
    return (loc.x, loc.y)


rows = []
connections = 0
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None:
        continue
    clock = cell_clock(driver)
    source = cell_loc(driver)
    for user in net.users:
        connections += 1
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        if delay < limit_ns:
            continue
        sink = cell_loc(user.cell)
        distance = abs(source[0] - sink[0]) + abs(source[1] - sink[1]) if source and sink else -1
        rows.append((delay, clock, cell_clock(user.cell), driver.type, driver.name, user.cell.type,
                     user.cell.name, user.port, distance, name))

rows.sort(reverse=True)
with open(out_path, "w") as out:
    out.write("# long_nets: %d connections of %d at or above %.2f ns\n" % (len(rows), connections, limit_ns))
    out.write("delay_ns\tdriver_clock\tsink_clock\tdriver_type\tdriver\tsink_type\tsink\tsink_port\tdistance\tnet\n")
    for row in rows:
        out.write("%.3f\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%d\t%s\n" % row)
print("long_nets: %d connections of %d at or above %.2f ns written to %s"
      % (len(rows), connections, limit_ns, out_path))
