# List scheduler and register allocator for the solver schedule
import dag

FMA_BYP = 6      # word distance at which the result register is read
FMA_WB = 7       # register file ready word after issue
RCP_WB = 27      # reciprocal ready word after issue

BIAS_SEED = 347  # fits 16 registers without lengthening the schedule

def seeded_bias(ops, seed=BIAS_SEED):
    import random
    rnd = random.Random(seed)
    scale = rnd.choice([0, 2, 4, 8, 12])
    return {o['name']: rnd.uniform(-scale, scale) for o in ops}

def schedule(ops, bias=None):
    byname = {o['name']: o for o in ops}
    cons = {o['name']: [] for o in ops}
    for o in ops:
        for port in 'abc':
            src = o[port]
            if src and src[0] == 'val':
                cons[src[1]].append(o['name'])
    lat = lambda o: RCP_WB + 0 if o['kind'] == 'recip' else FMA_BYP
    prio = {}
    def pr(n):
        if n in prio:
            return prio[n]
        o = byname[n]
        p = lat(o) + max([pr(c) for c in cons[n]] or [0])
        prio[n] = p
        return p
    for o in ops:
        pr(o['name'])
    issue = {}
    blocked = set()
    s = 0
    pending = [o['name'] for o in ops]
    while pending:
        ready = []
        for n in pending:
            o = byname[n]
            ok = True
            byp = 0
            for port in 'abc':
                src = o[port]
                if src and src[0] == 'val':
                    p = byname[src[1]]
                    if src[1] not in issue:
                        ok = False; break
                    t = issue[src[1]]
                    if p['kind'] == 'recip':
                        if s < t + RCP_WB: ok = False; break
                    else:
                        if s < t + FMA_BYP: ok = False; break
                        if s == t + FMA_BYP: byp += 1
            if ok:
                ready.append((prio[n] + (bias or {}).get(n, 0), byp, -ops.index(o), n))
        if ready and s not in blocked:
            ready.sort(reverse=True)
            n = ready[0][3]
            issue[n] = s
            pending.remove(n)
            if byname[n]['kind'] == 'recip':
                blocked.add(s + RCP_WB - FMA_WB)
        s += 1
    return issue, cons

def allocate(ops, issue, cons, fixed):
    byname = {o['name']: o for o in ops}
    vals = []
    for o in ops:
        n = o['name']
        t = issue[n]
        wb = t + (RCP_WB if o['kind'] == 'recip' else FMA_WB)
        reads = []
        for c in cons[n]:
            tc = issue[c]
            if o['kind'] == 'fma' and tc == t + FMA_BYP:
                continue
            reads.append(tc + 1)
        if n in fixed:
            vals.append((wb, 10 ** 6, n))
        elif reads:
            vals.append((wb, max(reads), n))
    # greedy interval colouring, fixed registers first
    busy = {}
    reg = {}
    for wb, last, n in vals:
        if n in fixed:
            reg[n] = fixed[n]
            busy.setdefault(fixed[n], []).append((wb, last))
    for wb, last, n in sorted(v for v in vals if v[2] not in fixed):
        r = 0
        while True:
            if all(last <= w0 or l0 <= wb for (w0, l0) in busy.get(r, [])):
                break
            r += 1
        reg[n] = r
        busy.setdefault(r, []).append((wb, last))
    return reg, max(reg.values()) + 1

if __name__ == '__main__':
    ops = dag.build()
    issue, cons = schedule(ops)
    fixed = {n: i for i, n in enumerate(dag.COEF)}
    reg, nregs = allocate(ops, issue, cons, fixed)
    last = max(issue[o['name']] + (RCP_WB if o['kind'] == 'recip' else FMA_WB) for o in ops)
    print('words', max(issue.values()) + 1, 'last wb cycle', last, 'regs', nregs)
    for o in sorted(ops, key=lambda o: issue[o['name']]):
        print(issue[o['name']], o['name'], reg.get(o['name']))
