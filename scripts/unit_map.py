import sys
# Cells of a level coloured by kind: partitions outlined in grey, the halfway stage red, slew and
# length repeaters blue, timing repeaters cyan, hold buffers orange, the AXI units green.
src, dst, W = sys.argv[1], sys.argv[2], int(sys.argv[3])
rows=[l.split() for l in open(src)]
X=max(int(r[4]) for r in rows); Y=max(int(r[5]) for r in rows)
s=W/X; H=int(Y*s)+1
img=bytearray([255]*W*H*3)
def rect(x0,y0,x1,y1,c,fill=True):
    a=int(x0*s);b=int(x1*s);cc=int(y0*s);d=int(y1*s)
    for y in range(max(cc,0),min(d+1,H)):
        for x in range(max(a,0),min(b+1,W)):
            if fill or y in (cc,d) or x in (a,b):
                i=((H-1-y)*W+x)*3; img[i:i+3]=bytes(c)
cols={'blk':(200,200,200),'halfway':(220,0,0),'slew':(0,90,255),'rebuf':(0,200,200),'hold':(255,160,0),'axi':(0,150,0),'other':(60,60,60),'clk':(160,0,160)}
order=[]
for n,m,x0,y0,x1,y1 in rows:
    x0,y0,x1,y1=map(int,(x0,y0,x1,y1))
    if m.startswith(('FILL','TAP','DECAP')): continue
    if m.startswith('kvq_'): k='blk'
    elif n.startswith('u_links.rb'): k='halfway'
    elif n.startswith('load_slew') or n.startswith('max_length'): k='slew'
    elif n.startswith('rebuffer'): k='rebuf'
    elif n.startswith('hold'): k='hold'
    elif 'clk' in n or 'cts' in n: k='clk'
    elif n.startswith(('u_axi','u_dispatch')): k='axi'
    else: k='other'
    order.append((0 if k=='blk' else 1,k,x0,y0,x1,y1))
for _,k,x0,y0,x1,y1 in sorted(order):
    rect(x0,y0,x1,y1,cols[k],k!='blk')
open(dst,'wb').write(b'P6 %d %d 255\n'%(W,H)+bytes(img))
