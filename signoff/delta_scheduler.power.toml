# written by 'make power-sources' from the feed points that flow/pdn.tcl lists
[power]
sources.VDD = [
    ["M7", 14.832, 12.160],
    ["M7", 14.832, 32.160],
    ["M7", 14.832, 52.160],
    ["M7", 14.832, 72.160],
    ["M7", 14.832, 92.160],
    ["M7", 14.832, 112.160],
    ["M7", 14.832, 132.160],
    ["M7", 14.832, 152.160],
    ["M7", 14.832, 172.160],
    ["M7", 34.832, 12.160],
    ["M7", 34.832, 32.160],
    ["M7", 34.832, 52.160],
    ["M7", 34.832, 72.160],
    ["M7", 34.832, 92.160],
    ["M7", 34.832, 112.160],
    ["M7", 34.832, 132.160],
    ["M7", 34.832, 152.160],
    ["M7", 34.832, 172.160],
    ["M7", 54.832, 12.160],
    ["M7", 54.832, 32.160],
    ["M7", 54.832, 52.160],
    ["M7", 54.832, 72.160],
    ["M7", 54.832, 92.160],
    ["M7", 54.832, 112.160],
    ["M7", 54.832, 132.160],
    ["M7", 54.832, 152.160],
    ["M7", 54.832, 172.160],
    ["M7", 74.832, 12.160],
    ["M7", 74.832, 32.160],
    ["M7", 74.832, 52.160],
    ["M7", 74.832, 72.160],
    ["M7", 74.832, 92.160],
    ["M7", 74.832, 112.160],
    ["M7", 74.832, 132.160],
    ["M7", 74.832, 152.160],
    ["M7", 74.832, 172.160],
    ["M7", 94.832, 12.160],
    ["M7", 94.832, 32.160],
    ["M7", 94.832, 52.160],
    ["M7", 94.832, 72.160],
    ["M7", 94.832, 92.160],
    ["M7", 94.832, 112.160],
    ["M7", 94.832, 132.160],
    ["M7", 94.832, 152.160],
    ["M7", 94.832, 172.160],
    ["M7", 114.832, 12.160],
    ["M7", 114.832, 32.160],
    ["M7", 114.832, 52.160],
    ["M7", 114.832, 72.160],
    ["M7", 114.832, 92.160],
    ["M7", 114.832, 112.160],
    ["M7", 114.832, 132.160],
    ["M7", 114.832, 152.160],
    ["M7", 114.832, 172.160],
    ["M7", 134.832, 12.160],
    ["M7", 134.832, 32.160],
    ["M7", 134.832, 52.160],
    ["M7", 134.832, 72.160],
    ["M7", 134.832, 92.160],
    ["M7", 134.832, 112.160],
    ["M7", 134.832, 132.160],
    ["M7", 134.832, 152.160],
    ["M7", 134.832, 172.160],
    ["M7", 154.832, 12.160],
    ["M7", 154.832, 32.160],
    ["M7", 154.832, 52.160],
    ["M7", 154.832, 72.160],
    ["M7", 154.832, 92.160],
    ["M7", 154.832, 112.160],
    ["M7", 154.832, 132.160],
    ["M7", 154.832, 152.160],
    ["M7", 154.832, 172.160],
    ["M7", 174.832, 12.160],
    ["M7", 174.832, 32.160],
    ["M7", 174.832, 52.160],
    ["M7", 174.832, 72.160],
    ["M7", 174.832, 92.160],
    ["M7", 174.832, 112.160],
    ["M7", 174.832, 132.160],
    ["M7", 174.832, 152.160],
    ["M7", 174.832, 172.160],
    ["M7", 194.832, 12.160],
    ["M7", 194.832, 32.160],
    ["M7", 194.832, 52.160],
    ["M7", 194.832, 72.160],
    ["M7", 194.832, 92.160],
    ["M7", 194.832, 112.160],
    ["M7", 194.832, 132.160],
    ["M7", 194.832, 152.160],
    ["M7", 194.832, 172.160],
    ["M7", 204.832, 12.160],
    ["M7", 204.832, 32.160],
    ["M7", 204.832, 52.160],
    ["M7", 204.832, 72.160],
    ["M7", 204.832, 92.160],
    ["M7", 204.832, 112.160],
    ["M7", 204.832, 132.160],
    ["M7", 204.832, 152.160],
    ["M7", 204.832, 172.160],
]
sources.VSS = [
    ["M7", 14.160, 12.160],
    ["M7", 14.160, 32.160],
    ["M7", 14.160, 52.160],
    ["M7", 14.160, 72.160],
    ["M7", 14.160, 92.160],
    ["M7", 14.160, 112.160],
    ["M7", 14.160, 132.160],
    ["M7", 14.160, 152.160],
    ["M7", 14.160, 172.160],
    ["M7", 34.160, 12.160],
    ["M7", 34.160, 32.160],
    ["M7", 34.160, 52.160],
    ["M7", 34.160, 72.160],
    ["M7", 34.160, 92.160],
    ["M7", 34.160, 112.160],
    ["M7", 34.160, 132.160],
    ["M7", 34.160, 152.160],
    ["M7", 34.160, 172.160],
    ["M7", 54.160, 12.160],
    ["M7", 54.160, 32.160],
    ["M7", 54.160, 52.160],
    ["M7", 54.160, 72.160],
    ["M7", 54.160, 92.160],
    ["M7", 54.160, 112.160],
    ["M7", 54.160, 132.160],
    ["M7", 54.160, 152.160],
    ["M7", 54.160, 172.160],
    ["M7", 74.160, 12.160],
    ["M7", 74.160, 32.160],
    ["M7", 74.160, 52.160],
    ["M7", 74.160, 72.160],
    ["M7", 74.160, 92.160],
    ["M7", 74.160, 112.160],
    ["M7", 74.160, 132.160],
    ["M7", 74.160, 152.160],
    ["M7", 74.160, 172.160],
    ["M7", 94.160, 12.160],
    ["M7", 94.160, 32.160],
    ["M7", 94.160, 52.160],
    ["M7", 94.160, 72.160],
    ["M7", 94.160, 92.160],
    ["M7", 94.160, 112.160],
    ["M7", 94.160, 132.160],
    ["M7", 94.160, 152.160],
    ["M7", 94.160, 172.160],
    ["M7", 114.160, 12.160],
    ["M7", 114.160, 32.160],
    ["M7", 114.160, 52.160],
    ["M7", 114.160, 72.160],
    ["M7", 114.160, 92.160],
    ["M7", 114.160, 112.160],
    ["M7", 114.160, 132.160],
    ["M7", 114.160, 152.160],
    ["M7", 114.160, 172.160],
    ["M7", 134.160, 12.160],
    ["M7", 134.160, 32.160],
    ["M7", 134.160, 52.160],
    ["M7", 134.160, 72.160],
    ["M7", 134.160, 92.160],
    ["M7", 134.160, 112.160],
    ["M7", 134.160, 132.160],
    ["M7", 134.160, 152.160],
    ["M7", 134.160, 172.160],
    ["M7", 154.160, 12.160],
    ["M7", 154.160, 32.160],
    ["M7", 154.160, 52.160],
    ["M7", 154.160, 72.160],
    ["M7", 154.160, 92.160],
    ["M7", 154.160, 112.160],
    ["M7", 154.160, 132.160],
    ["M7", 154.160, 152.160],
    ["M7", 154.160, 172.160],
    ["M7", 174.160, 12.160],
    ["M7", 174.160, 32.160],
    ["M7", 174.160, 52.160],
    ["M7", 174.160, 72.160],
    ["M7", 174.160, 92.160],
    ["M7", 174.160, 112.160],
    ["M7", 174.160, 132.160],
    ["M7", 174.160, 152.160],
    ["M7", 174.160, 172.160],
    ["M7", 194.160, 12.160],
    ["M7", 194.160, 32.160],
    ["M7", 194.160, 52.160],
    ["M7", 194.160, 72.160],
    ["M7", 194.160, 92.160],
    ["M7", 194.160, 112.160],
    ["M7", 194.160, 132.160],
    ["M7", 194.160, 152.160],
    ["M7", 194.160, 172.160],
    ["M7", 214.160, 12.160],
    ["M7", 214.160, 32.160],
    ["M7", 214.160, 52.160],
    ["M7", 214.160, 72.160],
    ["M7", 214.160, 92.160],
    ["M7", 214.160, 112.160],
    ["M7", 214.160, 132.160],
    ["M7", 214.160, 152.160],
    ["M7", 214.160, 172.160],
]
