# Solver operation graph, as scheduled in hardware
ONE, MONE, MZERO = ('const', 'ONE'), ('const', 'MONE'), ('const', 'MZERO')

def V(n): return ('val', n)

def build():
    ops = []
    def op(name, a, b, c, negc=False, check=None, kind='fma'):
        ops.append(dict(name=name, a=a, b=b, c=c, negc=negc, check=check, kind=kind))
    def sub(n, x, y): op(n, y, MONE, x)
    def add(n, x, y): op(n, x, ONE, y)
    def mul(n, x, y): op(n, x, y, MZERO)
    for q, (fx, fy) in (('c', (0, 1)), ('p', (2, 3))):
        X = [('raw', 4 * i + fx) for i in range(4)]
        Y = [('raw', 4 * i + fy) for i in range(4)]
        n = lambda s: s + '_' + q
        sub(n('s1'), X[0], X[1]); sub(n('s2'), X[2], X[3]); add(n('sx'), V(n('s1')), V(n('s2')))
        sub(n('s3'), Y[0], Y[1]); sub(n('s4'), Y[2], Y[3]); add(n('sy'), V(n('s3')), V(n('s4')))
        sub(n('dx1'), X[1], X[2]); sub(n('dx2'), X[3], X[2])
        sub(n('dy1'), Y[1], Y[2]); sub(n('dy2'), Y[3], Y[2])
        mul(n('m1'), V(n('dx2')), V(n('dy1')))
        op(n('den'), V(n('dx1')), V(n('dy2')), V(n('m1')), negc=True, check='den')
        mul(n('m2'), V(n('dx2')), V(n('sy')))
        op(n('g'), V(n('sx')), V(n('dy2')), V(n('m2')), negc=True)
        mul(n('m3'), V(n('sx')), V(n('dy1')))
        op(n('h'), V(n('dx1')), V(n('sy')), V(n('m3')), negc=True)
        sub(n('ax'), X[1], X[0]); mul(n('m4'), X[1], V(n('g')))
        op(n('a'), V(n('ax')), V(n('den')), V(n('m4')))
        sub(n('bx'), X[3], X[0]); mul(n('m5'), X[3], V(n('h')))
        op(n('b'), V(n('bx')), V(n('den')), V(n('m5')))
        mul(n('c'), X[0], V(n('den')))
        sub(n('ay'), Y[1], Y[0]); mul(n('m6'), Y[1], V(n('g')))
        op(n('d'), V(n('ay')), V(n('den')), V(n('m6')))
        sub(n('by'), Y[3], Y[0]); mul(n('m7'), Y[3], V(n('h')))
        op(n('e'), V(n('by')), V(n('den')), V(n('m7')))
        mul(n('f'), Y[0], V(n('den')))
    M = {'a': 'a_c', 'b': 'b_c', 'c': 'c_c', 'd': 'd_c', 'e': 'e_c', 'f': 'f_c',
         'g': 'g_c', 'h': 'h_c', 'i': 'den_c'}
    adj = {'11': ('f', 'h', 'e', 'i'), '12': ('b', 'i', 'c', 'h'), '13': ('c', 'e', 'b', 'f'),
           '21': ('d', 'i', 'f', 'g'), '22': ('c', 'g', 'a', 'i'), '23': ('a', 'f', 'c', 'd'),
           '31': ('e', 'g', 'd', 'h'), '32': ('a', 'h', 'b', 'g'), '33': ('b', 'd', 'a', 'e')}
    for k, (p, q_, r, s) in adj.items():
        mul('tq' + k, V(M[p]), V(M[q_]))
        op('q' + k, V(M[r]), V(M[s]), V('tq' + k), negc=True)
    mp = [['a_p', 'b_p', 'c_p'], ['d_p', 'e_p', 'f_p'], ['g_p', 'h_p', 'den_p']]
    for r in range(3):
        for k in range(3):
            rk = '%d%d' % (r + 1, k + 1)
            mul('ta' + rk, V(mp[r][0]), V('q1%d' % (k + 1)))
            op('tb' + rk, V(mp[r][1]), V('q2%d' % (k + 1)), V('ta' + rk))
            op('p' + rk, V(mp[r][2]), V('q3%d' % (k + 1)), V('tb' + rk))
    op('rp', V('p33'), None, None, kind='recip')
    for r in range(3):
        for k in range(3):
            rk = '%d%d' % (r + 1, k + 1)
            if rk != '33':
                mul('h' + rk, V('p' + rk), V('rp'))
    op('w1', ('img', 'W'), V('h31'), ONE, check='w')
    op('w2', ('img', 'H'), V('h32'), ONE, check='w')
    op('w3', ('img', 'H'), V('h32'), V('w1'), check='w')
    return ops

COEF = ['h11', 'h12', 'h13', 'h21', 'h22', 'h23', 'h31', 'h32']
