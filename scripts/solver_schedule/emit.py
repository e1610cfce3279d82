# Build the issue and writeback tables from the schedule
import dag, sched

SPECIAL = {'BYP': 16, 'CONV': 17, 'ONE': 18, 'MONE': 19, 'MZERO': 20}

def tables():
    ops = dag.build()
    issue, cons = sched.schedule(ops, sched.seeded_bias(ops))
    fixed = {n: i for i, n in enumerate(dag.COEF)}
    reg, nregs = sched.allocate(ops, issue, cons, fixed)
    byname = {o['name']: o for o in ops}
    nwords = max(issue.values()) + 1
    iss = [None] * nwords
    wb = {}
    for o in ops:
        n = o['name']
        t = issue[n]
        ent = dict(name=n, a='ZERO', b='ZERO', c='ZERO', negc=0, conva=0, convc=0, recip=0)
        for port in 'abc':
            src = o[port]
            if src is None:
                continue
            if src[0] == 'val':
                p = byname[src[1]]
                if p['kind'] == 'fma' and t == issue[src[1]] + sched.FMA_BYP:
                    ent[port] = 'BYP'
                else:
                    ent[port] = 'R%d' % reg[src[1]]
            elif src[0] == 'const':
                ent[port] = src[1]
            elif src[0] == 'raw':
                ent[port] = 'CONV'
                ent['conv' + port] = src[1]
            elif src[0] == 'img':
                ent[port] = 'CONV'
                ent['conv' + port] = 16 if src[1] == 'W' else 17
        ent['negc'] = int(o['negc'])
        ent['recip'] = int(o['kind'] == 'recip')
        iss[t] = ent
        w = t + (sched.RCP_WB if o['kind'] == 'recip' else sched.FMA_WB)
        assert w not in wb
        wb[w] = dict(name=n, en=int(n in reg), dest=reg.get(n, 0), rcp=ent['recip'],
                     den=int(o['check'] == 'den'), w=int(o['check'] == 'w'))
    last = max(wb)
    return iss, wb, last, nregs

if __name__ == '__main__':
    iss, wb, last, nregs = tables()
    print(len(iss), last, nregs)
