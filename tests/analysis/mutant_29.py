import random

# PAIR TREES OF THE SHARED ARRAY
# A bit-exact copy of pdm_jones_tracker's product rows, compressor tree and merge, with mutant 29 of
# the 2.0 mutation run: in the merge into y_re, bit 4 of pair 2's carry row stuck at 0 at the and of
# its two rows, which sign-off's report names as pin B, bit 4 of 32.
W=33; M=(1<<W)-1
MUTANT_BIT=4
def recode(v, width=20):
    v &= (1<<width)-1
    bits = v<<1
    digits=[]
    for k in range(width//2):
        t=(bits>>(2*k))&7
        neg=(t>>2)&1
        two=1 if t in (3,4) else 0
        one=((t>>1)^t)&1
        digits.append((neg,two,one))
    return digits[:8]
def booth_row(two, one, m, neg):
    # BOOTH_ROW = 26 bits, multiplicand sign-extended to 24
    R=26; mask=(1<<R)-1
    m &= (1<<24)-1
    if m>>23: m |= ~((1<<24)-1)
    row=0
    if one: row = m & mask
    if two: row = (m<<1) & mask
    if neg: row ^= mask
    return row & mask
def product_rows(d, m, negate):
    rows=[0]*9
    for k in range(8):
        neg,two,one=d[k]
        negative = neg ^ negate
        row = booth_row(two,one,m,negative) & ((1<<18)-1)
        r = ((((~row>>17)&1)<<17) | (row & ((1<<17)-1)))
        rows[k] |= (r << (2*k)) & M
        rows[k+1] |= (negative << (2*k)) & M
    return rows
def ext():
    t=0
    for p in range(2):
        for k in range(8): t=(t-(1<<(17+2*k)))&M
    return t
EXT=ext()
def reduce(rows_in):
    rows=list(rows_in); count=len(rows); N=len(rows)
    for level in range(7):
        nxt=[0]*N; nc=0
        i=0
        while i<N:
            if i+2<count:
                a,b,c=rows[i],rows[i+1],rows[i+2]
                nxt[nc]=a^b^c; nxt[nc+1]=(((a&b)|(a&c)|(b&c))<<1)&M; nc+=2
            else:
                for j in range(i,count):
                    nxt[nc]=rows[j]; nc+=1
            i+=3
        if count>2:
            rows=nxt; count=nc
    return rows[0], rows[1]   # sum, carry
def pair(d0,m0,n0,d1,m1,n1,off):
    p0=product_rows(d0,m0,n0); p1=product_rows(d1,m1,n1)
    rows=p0+p1+[off]
    return reduce(rows)
def merge(low, high, mutant=False):
    ls,lc=low; hs,hc=high
    s=ls^lc^hs
    andlc = ls&lc
    if mutant: andlc &= ~(1<<MUTANT_BIT)
    c=((andlc|(ls&hs)|(lc&hs))<<1)&M
    top=hc
    return (s^c^top), (((s&c)|(s&top)|(c&top))<<1)&M
def s16(): return random.randint(-32768,32767)
random.seed(1)
acts=0; diff=0; N=200000
for t in range(N):
    ar,ai,br,bi = s16(),s16(),s16(),s16()
    if t%3==0: ar,ai,br,bi=[random.randint(-20000,20000) for _ in range(4)]
    qr,qi,pr,pi = s16(),s16(),s16(),s16()
    if t%2==0: qr,qi,pr,pi=[random.randint(-2000,2000) for _ in range(4)]
    dar,dai,dbr,dbi=recode(ar),recode(ai),recode(br),recode(bi)
    p2=pair(dar,qr,0,dai,qi,0,EXT)
    p6=pair(dbr,pr,1,dbi,pi,1,EXT)
    ls,lc=p2; hs,hc=p6
    # check correctness
    val=(ls+lc)&M; exp=(ar*qr+ai*qi)&M
    assert val==exp, (ar,qr,ai,qi)
    if (ls>>MUTANT_BIT)&1 and (lc>>MUTANT_BIT)&1: acts+=1
    o=merge(p2,p6); m=merge(p2,p6,True)
    vo=((o[0]+o[1])&M)>>14; vm=((m[0]+m[1])&M)>>14
    if vo!=vm: diff+=1
print("condition", acts, "vy differs", diff, "of", N)

# The sum loses 32 when both rows carry bit 4, which moves vy only where the true sum lies less than 32
# above a multiple of 2**14. With a = (1, 0) the low digits of a are zero and the bit never carries.
hits=0
for t in range(20000):
    br,bi=[random.randint(-16384,16384) for _ in range(2)]
    qr,qi,pr,pi=[s16() for _ in range(4)]
    p2=pair(recode(16384),qr,0,recode(0),qi,0,EXT)
    if (p2[0]>>MUTANT_BIT)&1 and (p2[1]>>MUTANT_BIT)&1: hits+=1
print("a = (1, 0): bit", MUTANT_BIT, "carried in both rows", hits, "of 20000")
