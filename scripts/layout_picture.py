# Layout picture of a placed database, drawn from scripts/layout_dump.tcl's dump

import sys, zlib, struct, colorsys
src, png = sys.argv[1], sys.argv[2]
scale = 4.0  # px per um
lines = [l.split() for l in open(src)]
die = list(map(int, lines[0][1:5])); dbu = 1000.0
W = int(die[2]/dbu*scale)+1; H = int(die[3]/dbu*scale)+1
img = bytearray(b'\xff'*W*H*3)
def rect(x0,y0,x1,y1,c,fill=True):
    a=int(x0/dbu*scale); b=int(y0/dbu*scale); cc=int(x1/dbu*scale); d=int(y1/dbu*scale)
    for y in range(max(b,0),min(d+1,H)):
        for x in range(max(a,0),min(cc+1,W)):
            if fill or y in (b,d) or x in (a,cc):
                i=((H-1-y)*W+x)*3; img[i:i+3]=bytes(c)
def col(name):
    if name=='-': return (120,120,120)
    if name=='hub': return (200,0,0)
    k=int(name.split('_')[1]); r,g,b=colorsys.hsv_to_rgb(k/16.0,0.8,0.85); return (int(r*255),int(g*255),int(b*255))
rect(die[2]//2, 0, die[2], die[3]//2, (230,230,230))
for l in lines:
    if l[0]=='cell':
        x0,y0,x1,y1=map(int,l[2:6]); rect(x0,y0,x1,y1,col(l[1]))
for l in lines:
    if l[0]=='region': rect(*map(int,l[2:6]), col(l[1]), fill=False)
    if l[0]=='macro':
        x0,y0,x1,y1=map(int,l[2:6]); rect(x0,y0,x1,y1,(60,60,160))
        # pin edge marker
        if l[6]=='R0': rect(x0,y0,x0+400,y1,(255,200,0))
        else: rect(x1-400,y0,x1,y1,(255,200,0))
    if l[0]=='pin' and l[1] not in ('VDD','VSS'): x0,y0,x1,y1=map(int,l[2:6]); rect(x0-150,y0-150,x1+150,y1+150,(0,0,0))
def chunk(t,d): return struct.pack('>I',len(d))+t+d+struct.pack('>I',zlib.crc32(t+d)&0xffffffff)
raw=b''.join(b'\x00'+bytes(img[y*W*3:(y+1)*W*3]) for y in range(H))
open(png,'wb').write(b'\x89PNG\r\n\x1a\n'+chunk(b'IHDR',struct.pack('>IIBBBBB',W,H,8,2,0,0,0))+chunk(b'IDAT',zlib.compress(raw,6))+chunk(b'IEND',b''))
